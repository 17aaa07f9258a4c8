Metal-only ECOs
===============

An ECO here changes only the metal and via layers of a routed level. It
reconnects cells that are already placed, mostly the spare clusters
(``spare_*``) and the revision tie-highs (``spare_revision_high_N``), and leaves
every cell, pin and clock-tree wire where the frozen design put them. The
frozen design's RTL and scripts stay as they are, so ``make`` still builds
the released databases, and each ECO is a folder here:

=====================  ==================================================
File                   Contents
=====================  ==================================================
``cdr_tile.txt``       connection changes of the tile, if any
``cdr_top.txt``        connection changes of the top, if any
``rtl.patch``          the same change in the RTL, for ``patch -p1``
=====================  ==================================================

A change list has one connection a line, with instance and net names as the
netlist prints them, and ``#`` starts a comment::

    # revision bit 0 of the tile from its TIELO to the TIEHI beside it
    disconnect regs.metal_revision.g_bit[0].g_low.tie_cell L
    connect spare_revision_high_0 H regs.metal_revision.value[0]

``connect`` creates a net that does not exist yet. Clock and supply nets
cannot be changed, and a pin must be disconnected before it is connected
again. Take the net names from the level's synthesised netlist, because
synthesis may name a net after either of its ends: the tile's revision bit 0
is ``regs.metal_revision.value[0]``, the top's is ``u_reg_bridge.revision[0]``.
The stage stops when a changed net keeps loads without exactly one driver,
which is what a misspelt net name leaves behind.

Running one
-----------

``make metal-eco-tile ECO=revision_1`` (or ``metal-eco-top``) copies the level's
``6_final.odb``, ``.def`` and ``.sdc`` into ``build/eco/revision_1/cdr_tile`` and
works there in three OpenROAD sessions:

1. the change list is applied to the copy, and the changed nets lose their
   old wires;
2. in a scratch session read from the patched DEF, every other net is made
   special with its shapes as special wires, and only the changed nets are
   routed, on M2 to M5 (``METAL_ECO_MAX_LAYER``);
3. the new wires are appended to the patched database, which is written as
   ``6_final.odb``, ``.def`` and ``.v``, and the flow's GDS merge runs on it.

The top merges the tile's ECO GDS when the same ECO changes the tile. The RTL
patch is applied to a copy of the project in ``build/eco/revision_1/project``,
and the level is synthesised from it as the flow does
(``build/eco/revision_1/LEVEL/synth``).

Sign-off
--------

``signoff/cdr_tile_eco.toml`` and ``signoff/cdr_top_eco.toml`` carry the
levels' locked limits, name the ECO's files through ``-D eco=NAME``, and
compare the layout with the routed level in ``[frozen]``. Every layer is held
there, so the ``except`` list must name the nets that the ECO rewires, as the
failure prints them, with the reason. ``equiv`` compares the layout with the
patched RTL's synthesis. For example::

    signoff run signoff/cdr_tile_eco.toml -D eco=revision_1 \
        --only frozen,equiv,routing,drc,lvs,timing --out build/signoff/cdr_tile_eco
