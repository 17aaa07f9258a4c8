.. Written by checks/corner_table.py from run make-signoff-2.

=============
Corner timing
=============

Slack and TNS are in ps, with extracted parasitics and 5% OCV, for each constraint mode
(func, and scan shift at 100 MHz) and corner. The top is timed with the tiles as their
Liberty views, and flat with the tile netlist and its SPEF in each of the sixteen places.
Failing counts the endpoints with negative slack. Every register has a clock arrival
in every row.

The decision loop runs from the east copy of the word carry through tile 15's carry select
and four symbol selects back to the east copy (East), and on to the west copy (West).
Tile 0 is the path from the west copy into tile 0. In the tile alone, East and West are
both its own word_carry to carry_out, and Tile 0 is word_carry to its registers.

+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| Level | Mode  | Corner | Setup                   | Hold                  | Decision loop, setup        | Decision loop, hold      |
|       |       |        +---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
|       |       |        | WNS     | TNS | Failing | WNS   | TNS | Failing | East    | West    | Tile 0  | East   | West   | Tile 0 |
+=======+=======+========+=========+=====+=========+=======+=====+=========+=========+=========+=========+========+========+========+
| tile  | func  | SS     | +15.7   | 0   | 0       | +30.9 | 0   | 0       | +15.7   | +15.7   | +272.0  | +247.3 | +247.3 | +100.5 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| tile  | func  | TT     | +143.4  | 0   | 0       | +18.2 | 0   | 0       | +143.4  | +143.4  | +426.6  | +179.7 | +179.7 | +68.6  |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| tile  | func  | FF     | +213.4  | 0   | 0       | +11.5 | 0   | 0       | +213.4  | +213.4  | +509.8  | +141.4 | +141.4 | +48.8  |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| tile  | shift | SS     | +5518.7 | 0   | 0       | +30.9 | 0   | 0       | +8811.0 | +8811.0 | +9067.3 | +247.3 | +247.3 | +100.5 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| tile  | shift | TT     | +5626.0 | 0   | 0       | +18.2 | 0   | 0       | +8938.7 | +8938.7 | +9221.9 | +179.7 | +179.7 | +68.6  |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| tile  | shift | FF     | +5684.4 | 0   | 0       | +11.5 | 0   | 0       | +9008.7 | +9008.7 | +9305.1 | +141.4 | +141.4 | +48.8  |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| top   | func  | SS     | +66.2   | 0   | 0       | +33.0 | 0   | 0       | +81.5   | +73.5   | +171.0  | +861.1 | +855.0 | +510.1 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| top   | func  | TT     | +166.3  | 0   | 0       | +17.7 | 0   | 0       | +345.6  | +339.8  | +422.2  | +647.7 | +642.5 | +367.7 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| top   | func  | FF     | +221.0  | 0   | 0       | +10.2 | 0   | 0       | +494.3  | +490.2  | +560.6  | +524.7 | +520.2 | +286.2 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| top   | shift | SS     | +888.3  | 0   | 0       | +26.0 | 0   | 0       | +8876.8 | +8868.8 | +8966.3 | +861.1 | +855.0 | +510.1 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| top   | shift | TT     | +992.7  | 0   | 0       | +17.7 | 0   | 0       | +9140.9 | +9135.1 | +9217.5 | +647.7 | +642.5 | +367.7 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| top   | shift | FF     | +1050.8 | 0   | 0       | +10.2 | 0   | 0       | +9289.6 | +9285.5 | +9355.9 | +524.7 | +520.2 | +286.2 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| flat  | func  | SS     | +44.9   | 0   | 0       | +30.5 | 0   | 0       | +52.9   | +44.9   | +133.6  | +730.0 | +723.9 | +498.8 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| flat  | func  | TT     | +166.3  | 0   | 0       | +17.2 | 0   | 0       | +321.0  | +315.2  | +387.1  | +552.1 | +547.0 | +357.7 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| flat  | func  | FF     | +221.0  | 0   | 0       | +10.2 | 0   | 0       | +472.9  | +468.8  | +529.5  | +450.1 | +445.6 | +277.3 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| flat  | shift | SS     | +888.3  | 0   | 0       | +26.3 | 0   | 0       | +8848.2 | +8840.2 | +8928.9 | +730.0 | +723.9 | +498.8 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| flat  | shift | TT     | +992.7  | 0   | 0       | +15.0 | 0   | 0       | +9116.3 | +9110.5 | +9182.4 | +552.1 | +547.0 | +357.7 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+
| flat  | shift | FF     | +1050.8 | 0   | 0       | +9.4  | 0   | 0       | +9268.2 | +9264.1 | +9324.8 | +450.1 | +445.6 | +277.3 |
+-------+-------+--------+---------+-----+---------+-------+-----+---------+---------+---------+---------+--------+--------+--------+

In shift mode the SE pins of the clock gates are held at 0 for these reports,
against scan_en at 1 in the constraints. With SE at 1 the timer passes no rising clock edge
through an ASAP7 clock gate, and the registers behind the gates would not be timed. The
gate's rising CLK to GCLK arc has no condition in the Liberty, so the clock arrives as it
does with SE at 1.
