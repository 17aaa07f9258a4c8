========
Releases
========

Each release is one commit of this repository. A release is declared only
when one ``make signoff`` from a clean checkout of that commit, with an empty
build folder and the specification's limits beside it, ended with MAKE
SIGNOFF PASS, SIGNOFF PASS on both levels and sign-off's release bars passed
on both. To rebuild a release, check out its commit clean and run ``make
signoff NUM_CORES=8 RUN=name`` with an empty ``build/``. At 8 threads the
flow repeats exactly, so the same figures come back.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Release
     - Commit
     - What changed, and why
     - Signed off by
   * - 1.0
     - ``d956b03``
     - First hand-off. Both levels from RTL to GDS with the routed ECO stage
       (hold on extracted parasitics, reroute of the router's markers between
       two nets), hand-off views, per-corner timing reports and the release
       bars in ``make signoff``.
     - make-signoff-2: MAKE SIGNOFF PASS in 3 h 21 min; SIGNOFF PASS
       ``cdr_tile`` (27 checks) and ``cdr_top`` (29); release bars passed
       on both (28 and 30).

Release 1.1 is not declared. Its candidate, commit ``5bc1ceb``, adds spare
clusters and metal revision fields to both levels, a metal-only ECO stage,
views for both modes with supply pins and the marker classification of the
routed ECO stage, for the reasons in the design review's release 1.1 plan.
Its run make-signoff-3 passed sign-off on both levels but ended MAKE SIGNOFF
FAIL, because the tile's view was more than 5 ps optimistic against flat
timing on five boundary groups and flat hold at FF was +9.9 ps (closure
record, "Release 1.1"). Both stand in ``signoff/pending``.
