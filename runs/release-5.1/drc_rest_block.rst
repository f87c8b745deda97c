.. written by make drc-rest on layout-51's block (run drc-51)

DRC of the windows no draw checked
==================================

Layout ``ebf489d13400`` (SHA-256 of ``build/flow/6_final.gds``), 20 x 10 = 200 windows of 9.504 x 9.720 um, index row x 20 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
-----------

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 7 run folders.

===============  ===================
rule             markers in the runs
===============  ===================
GATE.ACTIVE.S.4  16
LIG.LISD.S.7     1408
LIG.S.4-5        15284
LIG.SDT.S.8      137
M1.S.2           15362
M4.S.3           164
M4.S.4           78
M4.S.5           6149
M5.S.5           1082
V0.S.1           1000
V1.S.4           287
V2.M3.AUX.2      21303
V4.M5.AUX.2      43851
V5.M6.AUX.2      24551
V6.M7.AUX.2      30092
V7.M8.AUX.2      124677
===============  ===================

Windows
-------

59 windows: 0-1, 5, 9-11, 13-16, 18, 20, 22, 26, 33-34, 36, 40, 54-55, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 154-156, 159, 167-172, 175-176, 179-181, 184, 186-192, 194-197, 199. Marker counts per window and rule, with judged rules first.

======  ======  ===  ============  =========  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  LIG.LISD.S.7  LIG.S.4-5  M1.S.2  M4.S.3  M4.S.4  M4.S.5  M5.S.5  V0.S.1  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  ============  =========  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0             0          0       0       0       0       0       0       56           116          8            56           147          477     210   23
1       1       0    0             5          6       0       0       0       0       0       56           116          8            112          294          911     210   30
5       5       0    0             48         52      0       0       2       0       0       56           116          39           112          294          1472    212   40
9       9       0    0             19         19      0       0       6       0       0       84           174          26           112          294          1325    142   41
10      10      0    0             38         39      0       0       4       0       0       56           116          28           84           294          1593    318   36
11      11      0    0             46         45      0       0       2       0       0       56           116          17           112          294          1237    424   35
13      13      0    0             33         33      0       0       2       0       1       28           98           73           112          294          679     584   22
14      14      0    0             0          0       0       0       0       2       0       28           98           40           84           294          425     512   15
15      15      0    0             0          0       0       0       0       4       0       56           116          42           112          294          550     529   28
16      16      0    0             12         14      0       0       2       2       1       0            80           70           88           168          834     722   15
18      18      0    0             34         34      0       0       0       0       0       56           116          10           92           294          1403    440   40
20      0       1    0             0          0       0       0       0       0       0       72           140          8            56           294          643     264   28
22      2       1    8             35         35      0       0       30      12      2       72           140          125          84           441          2393    354   56
26      6       1    8             73         75      0       0       18      0       2       72           140          86           84           441          2418    266   52
33      13      1    0             42         40      0       0       2       8       2       36           122          69           112          588          1097    638   31
34      14      1    0             0          0       0       0       0       10      0       36           122          78           84           441          783     548   18
36      16      1    0             10         10      0       0       2       6       0       0            104          84           88           462          1176    812   15
40      0       2    0             0          0       0       0       0       0       0       72           144          8            56           294          798     318   25
54      14      2    0             0          0       0       0       0       2       0       36           124          19           84           441          928     584   16
55      15      2    0             0          0       0       0       0       4       0       72           144          29           112          588          874     637   26
60      0       3    0             6          6       0       0       0       0       0       72           144          16           112          252          1063    372   27
62      2       3    0             73         74      1       1       8       0       4       72           144          53           168          357          2471    499   48
75      15      3    0             16         17      0       0       2       0       3       72           144          30           224          504          1498    816   35
76      16      3    0             25         27      0       0       0       2       5       60           128          32           176          414          1834    1086  38
77      17      3    0             87         87      0       0       16      0       12      72           144          26           216          489          2361    825   55
95      15      4    4             62         63      0       0       0       0       1       72           144          15           112          392          2326    914   46
109     9       5    0             63         64      0       0       2       0       0       108          216          47           112          574          1831    550   47
121     1       6    0             44         46      0       0       18      8       0       72           144          73           112          588          2372    373   49
129     9       6    0             4          6       0       0       0       0       0       108          216          12           112          588          1412    706   38
135     15      6    8             37         38      2       0       6       4       2       72           144          39           112          588          1420    1010  37
144     4       7    0             48         49      0       0       14      0       1       108          216          44           84           441          2447    419   54
154     14      7    0             0          0       0       0       0       0       0       36           172          25           84           441          842     820   20
155     15      7    0             0          0       0       0       0       2       0       72           144          37           112          588          773     925   33
156     16      7    0             10         11      0       0       6       0       0       0            200          44           88           462          1312    880   16
159     19      7    0             0          0       0       0       0       0       0       0            187          18           76           399          286     552   7
167     7       8    0             9          7       0       0       2       2       0       36           132          58           112          504          1364    593   28
168     8       8    40            2          2       0       0       0       18      11      36           84           54           84           357          1241    658   37
169     9       8    40            16         17      0       0       2       20      11      72           216          131          112          504          1962    633   26
170     10      8    40            15         15      0       0       0       26      11      0            72           123          84           399          2479    816   28
171     11      8    40            3          3       0       0       2       0       10      72           144          42           112          504          784     878   36
172     12      8    0             33         37      0       0       0       0       5       36           144          39           84           357          1947    909   29
175     15      8    0             0          0       0       0       0       6       0       72           144          34           112          504          955     871   39
176     16      8    0             12         12      0       0       0       0       4       0            200          54           88           378          1505    790   17
179     19      8    0             0          0       0       0       0       0       0       0            188          15           76           327          432     480   7
180     0       9    0             0          0       0       0       0       0       0       58           116          8            56           189          586     211   28
181     1       9    0             2          3       0       0       0       0       0       58           116          12           112          378          1323    211   40
184     4       9    0             40         40      0       0       6       0       0       87           174          31           84           231          1637    311   47
186     6       9    0             0          0       0       0       0       0       0       58           116          8            84           336          1514    441   40
187     7       9    0             0          0       0       0       0       0       2       29           108          24           112          378          636     539   20
188     8       9    184           0          0       0       0       0       4       46      29           68           17           84           231          1096    604   29
189     9       9    184           5          5       0       0       0       10      48      58           176          58           112          378          1143    597   19
190     10      9    184           7          7       0       0       0       6       48      0            60           57           84           336          1438    762   19
191     11      9    184           0          0       0       0       0       4       46      58           116          24           112          378          697     824   28
192     12      9    0             17         19      0       0       2       0       7       29           118          43           84           231          1130    855   21
194     14      9    0             0          0       0       0       0       4       0       29           138          21           84           336          728     748   18
195     15      9    0             0          0       0       0       0       4       0       58           116          19           112          378          731     817   27
196     16      9    0             2          4       0       0       0       0       2       0            160          34           88           252          970     700   13
197     17      9    0             28         26      0       0       0       0       0       58           116          28           108          357          1519    535   39
199     19      9    0             0          0       0       0       0       0       0       0            150          15           76           219          319     408   6
======  ======  ===  ============  =========  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
-----

============  =====  =======  =======  ===============================================================================================================================================================================
rule          class  markers  windows  in windows
============  =====  =======  =======  ===============================================================================================================================================================================
LIG.LISD.S.7  stock  924      12       22, 26, 95, 135, 168-171, 188-191
LIG.S.4-5     stock  1061     38       1, 5, 9-11, 13, 16, 18, 22, 26, 33, 36, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 156, 167-172, 176, 181, 184, 189-190, 192, 196-197
M1.S.2        stock  1087     38       1, 5, 9-11, 13, 16, 18, 22, 26, 33, 36, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 156, 167-172, 176, 181, 184, 189-190, 192, 196-197
M4.S.3        stock  3        2        62, 135
M4.S.4        stock  1        1        62
M4.S.5        stock  156      23       5, 9-11, 13, 16, 22, 26, 33, 36, 62, 75, 77, 109, 121, 135, 144, 156, 167, 169, 171, 184, 192
M5.S.5        stock  170      24       14-16, 22, 33-34, 36, 54-55, 76, 121, 135, 155, 167-170, 175, 188-191, 194-195
V0.S.1        stock  287      25       13, 16, 22, 26, 33, 62, 75-77, 95, 135, 144, 168-172, 176, 187-192, 196
V2.M3.AUX.2   stock  2929     49       0-1, 5, 9-11, 13-15, 18, 20, 22, 26, 33-34, 40, 54-55, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 154-155, 167-169, 171-172, 175, 180-181, 184, 186-189, 191-192, 194-195, 197
V4.M5.AUX.2   stock  8101     59       0-1, 5, 9-11, 13-16, 18, 20, 22, 26, 33-34, 36, 40, 54-55, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 154-156, 159, 167-172, 175-176, 179-181, 184, 186-192, 194-197, 199
V5.M6.AUX.2   stock  2327     59       0-1, 5, 9-11, 13-16, 18, 20, 22, 26, 33-34, 36, 40, 54-55, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 154-156, 159, 167-172, 175-176, 179-181, 184, 186-192, 194-197, 199
V6.M7.AUX.2   stock  5992     59       0-1, 5, 9-11, 13-16, 18, 20, 22, 26, 33-34, 36, 40, 54-55, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 154-156, 159, 167-172, 175-176, 179-181, 184, 186-192, 194-197, 199
V7.M8.AUX.2   stock  22470    59       0-1, 5, 9-11, 13-16, 18, 20, 22, 26, 33-34, 36, 40, 54-55, 60, 62, 75-77, 95, 109, 121, 129, 135, 144, 154-156, 159, 167-172, 175-176, 179-181, 184, 186-192, 194-197, 199
============  =====  =======  =======  ===============================================================================================================================================================================

Verdict
-------

**pass**: 0 markers of judged rules and 45508 stock markers in 59 windows. Clipping took 30 s and the deck 467 s with up to 4 clips at once, 497 s in all.

