Tile view against flat timing, func mode
========================================

Worst slack in ps of each path group across the tile's boundary in func mode, with the top timed through the tile's Liberty view and flat with the tile netlist in all sixteen places. The difference is view minus flat and may be at most 5 ps.

Run make-signoff-3: tile /var/cache/ninebark/rel11/ninebark/build/cdr_tile/results/6_final.odb, top /var/cache/ninebark/rel11/ninebark/build/cdr_top/results/6_final.odb, views /var/cache/ninebark/rel11/ninebark/build/cdr_tile/views, routed SPEF/var/cache/ninebark/rel11/ninebark/build/cdr_tile/results/6_final.spef.

============  =========  ======  ===========  ===========  ==========  ==========  ==========  ==========
Group         Direction  Corner  Setup, view  Setup, flat  Difference  Hold, view  Hold, flat  Difference
============  =========  ======  ===========  ===========  ==========  ==========  ==========  ==========
adc_sample    input      SS      +768.6       +768.2       +0.4        +107.8      +106.5      +1.3      
carry_table   input      SS      +258.3       +256.7       +1.6        +192.8      +190.9      +1.9      
word_carry    input      SS      +95.8        +95.1        +0.7        +272.9      +271.8      +1.1      
register_bus  input      SS      +235.0       +233.7       +1.3        +119.2      +117.4      +1.8      
tile_reset    input      SS      +697.5       +696.7       +0.8        +141.0      +139.8      +1.2      
adc_valid     input      SS      +203.2       +201.5       +1.7        +218.1      +216.2      +1.9      
scan_in       input      SS      +294.3       +292.0       +2.3        +84.2       +86.1       -1.9      
carry_out     output     SS      +113.3       +113.0       +0.3        +313.1      +312.8      +0.3      
spec_map      output     SS      +441.6       +440.4       +1.2        +144.4      +144.5      -0.1      
vote_sum      output     SS      +343.1       +342.0       +1.1        +118.1      +117.7      +0.4      
reg_rdata     output     SS      +504.1       +501.2       +2.9        +69.9       +69.2       +0.7      
dec_symbol    output     SS      +240.9       +242.8       -1.9        +201.7      +197.9      +3.8      
scan_out      output     SS      +413.3       +415.3       -2.0        +107.9      +103.7      +4.2      
adc_sample    input      TT      +908.9       +908.6       +0.3        +68.6       +67.5       +1.1      
carry_table   input      TT      +492.0       +490.8       +1.2        +128.3      +127.0      +1.3      
word_carry    input      TT      +368.7       +368.0       +0.7        +186.1      +185.4      +0.7      
register_bus  input      TT      +457.5       +456.3       +1.2        +75.1       +73.7       +1.4      
tile_reset    input      TT      +835.8       +834.9       +0.9        +89.3       +88.8       +0.5      
adc_valid     input      TT      +414.6       +412.0       +2.6        +142.0      +140.5      +1.5      
scan_in       input      TT      +419.0       +414.2       +4.8        +49.1       +53.5       -4.4      
carry_out     output     TT      +370.2       +368.6       +1.6        +232.0      +232.0      +0.0      
spec_map      output     TT      +613.0       +612.1       +0.9        +101.6      +101.8      -0.2      
vote_sum      output     TT      +569.0       +567.6       +1.4        +82.2       +81.9       +0.3      
reg_rdata     output     TT      +643.9       +641.1       +2.8        +47.4       +46.8       +0.6      
dec_symbol    output     TT      +350.8       +355.1       -4.3        +143.7      +137.9      +5.8      
scan_out      output     TT      +474.6       +479.0       -4.4        +76.1       +70.0       +6.1      
adc_sample    input      FF      +983.7       +983.3       +0.4        +39.8       +38.9       +0.9      
carry_table   input      FF      +625.2       +624.2       +1.0        +87.8       +87.3       +0.5      
word_carry    input      FF      +523.9       +523.3       +0.6        +133.1      +131.9      +1.2      
register_bus  input      FF      +576.2       +575.3       +0.9        +47.4       +46.3       +1.1      
tile_reset    input      FF      +915.7       +914.8       +0.9        +61.6       +61.1       +0.5      
adc_valid     input      FF      +543.8       +541.9       +1.9        +94.5       +93.3       +1.2      
scan_in       input      FF      +488.7       +480.0       +8.7        +24.8       +31.2       -6.4      
carry_out     output     FF      +517.1       +515.7       +1.4        +187.9      +188.1      -0.2      
spec_map      output     FF      +704.7       +704.0       +0.7        +75.5       +75.7       -0.2      
vote_sum      output     FF      +689.2       +688.1       +1.1        +58.2       +57.8       +0.4      
reg_rdata     output     FF      +727.4       +724.5       +2.9        +35.2       +34.8       +0.4      
dec_symbol    output     FF      +413.8       +422.1       -8.3        +111.7      +104.3      +7.4      
scan_out      output     FF      +506.1       +514.4       -8.3        +58.9       +51.2       +7.7      
============  =========  ======  ===========  ===========  ==========  ==========  ==========  ==========

Failed:

- dec_symbol hold at TT: view +143.7 ps, flat +137.9 ps, +5.8 ps optimistic
- scan_out hold at TT: view +76.1 ps, flat +70.0 ps, +6.1 ps optimistic
- scan_in setup at FF: view +488.7 ps, flat +480.0 ps, +8.7 ps optimistic
- dec_symbol hold at FF: view +111.7 ps, flat +104.3 ps, +7.4 ps optimistic
- scan_out hold at FF: view +58.9 ps, flat +51.2 ps, +7.7 ps optimistic
