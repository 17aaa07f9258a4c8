Tile view against flat timing, shift mode
=========================================

Worst slack in ps of each path group across the tile's boundary in shift mode, with the top timed through the tile's Liberty view and flat with the tile netlist in all sixteen places. The difference is view minus flat and may be at most 5 ps.

Run unnamed: tile /var/cache/ninebark/rel11/ninebark/build/cdr_tile/results/6_final.odb, top /var/cache/ninebark/rel11/ninebark/build/cdr_top/results/6_final.odb, views /var/cache/ninebark/rel11/ninebark/build/cdr_tile/views, routed SPEF/var/cache/ninebark/rel11/ninebark/build/cdr_tile/results/6_final.spef.

============  =========  ======  ===========  ===========  ==========  ==========  ==========  ==========
Group         Direction  Corner  Setup, view  Setup, flat  Difference  Hold, view  Hold, flat  Difference
============  =========  ======  ===========  ===========  ==========  ==========  ==========  ==========
adc_sample    input      SS      +9563.9      +9563.5      +0.4        +107.8      +106.5      +1.3      
carry_table   input      SS      +9053.6      +9052.0      +1.6        +192.8      +190.9      +1.9      
word_carry    input      SS      +8891.1      +8890.4      +0.7        +272.9      +271.8      +1.1      
register_bus  input      SS      +9030.3      +9029.0      +1.3        +119.2      +117.4      +1.8      
tile_reset    input      SS      +9492.8      +9492.0      +0.8        +141.0      +139.8      +1.2      
adc_valid     input      SS      +8998.5      +8996.8      +1.7        +218.1      +216.2      +1.9      
scan_in       input      SS      +5569.6      +5567.3      +2.3        +84.2       +86.1       -1.9      
carry_out     output     SS      +8908.6      +8908.3      +0.3        +313.1      +312.8      +0.3      
spec_map      output     SS      +9236.9      +9235.7      +1.2        +144.4      +144.5      -0.1      
vote_sum      output     SS      +9138.4      +9137.3      +1.1        +118.1      +117.7      +0.4      
reg_rdata     output     SS      +9299.4      +9296.5      +2.9        +69.9       +69.2       +0.7      
dec_symbol    output     SS      +5576.2      +5578.1      -1.9        +201.7      +197.9      +3.8      
scan_out      output     SS      +5748.6      +5750.6      -2.0        +107.9      +103.7      +4.2      
adc_sample    input      FF      +9779.0      +9778.6      +0.4        +39.8       +38.9       +0.9      
carry_table   input      FF      +9420.5      +9419.5      +1.0        +87.8       +87.3       +0.5      
word_carry    input      FF      +9319.2      +9318.6      +0.6        +133.1      +131.9      +1.2      
register_bus  input      FF      +9371.5      +9370.6      +0.9        +47.4       +46.3       +1.1      
tile_reset    input      FF      +9711.0      +9710.1      +0.9        +61.6       +61.1       +0.5      
adc_valid     input      FF      +9339.1      +9337.2      +1.9        +94.5       +93.3       +1.2      
scan_in       input      FF      +5764.0      +5755.3      +8.7        +24.8       +31.2       -6.4      
carry_out     output     FF      +9312.4      +9311.0      +1.4        +187.9      +188.1      -0.2      
spec_map      output     FF      +9500.0      +9499.3      +0.7        +75.5       +75.7       -0.2      
vote_sum      output     FF      +9484.5      +9483.4      +1.1        +58.2       +57.8       +0.4      
reg_rdata     output     FF      +9522.7      +9519.8      +2.9        +35.2       +34.8       +0.4      
dec_symbol    output     FF      +5749.1      +5757.4      -8.3        +111.7      +104.3      +7.4      
scan_out      output     FF      +5841.4      +5849.7      -8.3        +58.9       +51.2       +7.7      
============  =========  ======  ===========  ===========  ==========  ==========  ==========  ==========

Failed:

- scan_in setup at FF: view +5764.0 ps, flat +5755.3 ps, +8.7 ps optimistic
- dec_symbol hold at FF: view +111.7 ps, flat +104.3 ps, +7.4 ps optimistic
- scan_out hold at FF: view +58.9 ps, flat +51.2 ps, +7.7 ps optimistic
