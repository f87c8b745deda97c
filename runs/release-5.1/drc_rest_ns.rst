.. written by make drc-rest on layout-51's derivative (run drc-51)

DRC of the windows no draw checked
==================================

Layout ``e25b4bf966e9`` (SHA-256 of ``build/flow_ns/6_final.gds``), 10 x 20 = 200 windows of 9.720 x 9.504 um, index row x 10 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
-----------

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 7 run folders.

===============  ===================
rule             markers in the runs
===============  ===================
GATE.ACTIVE.S.4  18
GATE.S.1         11
LIG.LISD.S.7     1082
LIG.S.4-5        15176
LIG.SDT.S.8      34
M1.S.2           15106
M4.S.3           120
M4.S.4           64
M4.S.5           6093
M5.S.5           991
V0.S.1           847
V1.S.4           68
V2.M3.AUX.2      21195
V4.M5.AUX.2      43600
V5.M6.AUX.2      26350
V6.M7.AUX.2      31000
V7.M8.AUX.2      128109
===============  ===================

Windows
-------

59 windows: 0-3, 9-10, 12, 19-20, 30, 32, 59, 61, 69-70, 80-81, 83, 89, 92, 98, 107, 110, 117, 119-121, 129-130, 134, 138-141, 150, 154, 160-161, 169-170, 173-175, 177-179, 183-184, 186-187, 190-196, 198-199. Marker counts per window and rule, with judged rules first.

======  ======  ===  ===============  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  GATE.ACTIVE.S.4  LIG.LISD.S.7  LIG.S.4-5  LIG.SDT.S.8  M1.S.2  M4.S.3  M4.S.4  M4.S.5  M5.S.5  V0.S.1  V1.S.4  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  ===============  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0                0             0          0            0       0       0       0       0       0       0       56           112          8            56           147          664     209   28
1       1       0    0                0             0          0            0       0       0       0       0       0       0       56           112          8            112          294          852     209   37
2       2       0    0                0             0          0            0       0       0       0       0       0       0       56           112          8            84           294          1003    279   37
3       3       0    0                0             0          0            0       0       0       0       0       0       0       84           168          12           112          294          958     279   36
9       9       0    0                0             0          0            0       0       0       0       0       0       0       56           112          9            84           147          514     209   27
10      0       1    0                0             0          0            0       0       0       0       0       0       0       70           140          8            56           294          1303    261   34
12      2       1    0                0             33         0            38      0       0       16      0       1       0       70           140          18           84           441          2920    349   58
19      9       1    0                0             6          0            6       0       0       2       0       0       0       70           140          12           84           441          1527    261   36
20      0       2    0                0             0          0            0       0       0       0       0       0       0       70           140          9            56           287          1361    314   36
30      0       3    0                0             19         0            21      0       0       14      0       0       0       70           140          11           56           182          2231    366   45
32      2       3    0                4             25         0            29      0       0       10      0       1       0       70           140          31           84           217          4160    490   63
59      9       5    0                0             0          0            0       0       0       4       0       0       0       44           112          37           84           441          1007    389   31
61      1       6    2                8             48         0            52      0       0       26      4       2       0       70           140          60           112          588          3281    387   65
69      9       6    0                126           0          0            0       0       0       2       4       33      0       0            78           79           84           441          1233    387   18
70      0       7    0                0             66         0            67      0       0       0       0       0       0       70           140          10           56           189          1728    388   42
80      0       8    0                0             53         0            54      0       0       2       0       0       0       70           140          13           56           252          2337    388   41
81      1       8    0                8             47         0            47      2       2       16      2       3       0       70           140          147          112          504          3271    388   58
83      3       8    0                12            54         2            54      0       0       38      4       5       4       105          210          116          112          504          3714    523   63
89      9       8    0                40            14         0            12      0       0       2       2       10      0       0            72           96           84           357          1190    415   15
92      2       9    0                68            55         14           59      0       0       12      0       31      28      70           140          62           84           441          2954    479   57
98      8       9    0                8             42         0            42      0       0       6       0       6       0       70           140          72           140          588          1785    525   53
107     7       10   0                0             45         0            45      0       0       6       0       3       0       108          216          23           84           441          1955    525   50
110     0       11   0                0             0          0            0       0       0       0       0       0       0       0            90           17           56           210          419     388   7
117     7       11   0                0             64         0            66      0       0       32      6       2       0       105          210          134          84           273          4170    523   60
119     9       11   0                224           3          0            3       0       0       7       2       58      0       0            72           39           84           357          1661    470   16
120     0       12   0                0             0          0            0       0       0       0       0       0       0       0            84           16           56           231          395     388   8
121     1       12   0                0             80         0            83      0       0       8       0       3       0       70           152          68           112          462          1687    388   44
129     9       12   0                0             24         0            22      0       0       3       2       0       0       28           98           46           84           378          922     488   22
130     0       13   0                0             0          0            0       0       0       0       0       0       0       0            78           15           56           294          338     411   8
134     4       13   0                0             57         0            56      2       2       0       0       0       0       70           140          23           112          588          3340    608   51
138     8       13   0                0             7          0            6       0       0       0       0       0       0       70           140          11           112          588          2179    557   41
139     9       13   0                200           0          0            0       0       0       0       0       50      0       0            72           42           84           441          842     506   12
140     0       14   0                0             0          0            0       0       0       0       0       0       0       0            92           33           112          294          255     447   8
141     1       14   0                0             66         0            66      0       0       10      4       1       0       70           152          86           224          588          1165    518   46
150     0       15   0                0             0          0            0       0       0       0       0       0       0       0            84           15           56           231          409     483   8
154     4       15   0                0             85         0            85      0       0       4       4       10      0       72           144          31           112          462          2868    800   62
160     0       16   0                0             2          0            2       0       0       0       0       0       0       10           90           35           56           210          1343    482   14
161     1       16   0                0             30         0            30      2       0       2       0       11      0       70           150          35           112          420          2684    609   45
169     9       16   0                0             9          0            9       0       0       0       0       0       0       12           176          16           84           273          749     490   16
170     0       17   0                0             36         0            38      0       0       2       0       0       0       70           140          23           56           294          1514    429   40
173     3       17   0                4             36         0            35      0       0       2       0       1       0       35           194          27           112          588          1201    853   29
174     4       17   0                0             0          0            0       0       0       0       2       0       0       70           216          34           112          588          802     751   27
175     5       17   0                0             0          0            0       0       0       0       2       0       0       35           120          32           84           441          1218    829   27
177     7       17   0                0             67         0            68      0       0       10      0       0       0       105          210          20           84           441          3030    674   62
178     8       17   0                8             79         0            78      0       0       6       0       2       0       70           140          27           112          588          1827    547   49
179     9       17   0                0             0          0            0       0       0       0       0       0       0       0            200          19           84           441          60      420   7
183     3       18   0                0             33         0            32      0       0       4       0       2       0       35           196          52           112          588          1229    782   27
184     4       18   0                0             0          0            0       0       0       0       2       0       0       70           214          44           112          588          926     680   26
186     6       18   0                0             15         0            15      0       0       4       4       0       0       0            150          52           112          588          1482    754   26
187     7       18   0                0             45         0            49      0       0       0       0       0       0       105          210          16           84           441          3012    603   54
190     0       19   0                0             0          0            0       0       0       0       0       0       0       56           112          8            56           147          590     324   24
191     1       19   0                0             3          0            3       0       0       0       0       0       0       56           112          8            112          294          1032    451   33
192     2       19   0                0             16         0            16      0       0       0       0       0       0       56           112          8            84           147          1651    578   39
193     3       19   0                0             4          0            4       0       0       0       0       2       0       28           150          24           112          294          668     712   19
194     4       19   0                0             0          0            0       0       0       0       2       0       0       56           170          24           112          294          548     610   24
195     5       19   0                0             0          0            0       0       0       0       0       0       0       28           94           16           84           294          698     706   23
196     6       19   0                0             0          0            0       0       0       0       0       2       0       0            114          24           112          294          635     666   18
198     8       19   0                0             0          0            0       0       0       2       0       2       0       56           112          11           112          294          699     406   28
199     9       19   0                0             0          0            0       0       0       0       0       0       0       0            152          16           84           294          53      279   6
======  ======  ===  ===============  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
-----

===============  =====  =======  =======  ===================================================================================================================================================================================================
rule             class  markers  windows  in windows
===============  =====  =======  =======  ===================================================================================================================================================================================================
GATE.ACTIVE.S.4  stock  2        1        61
LIG.LISD.S.7     stock  710      12       32, 61, 69, 81, 83, 89, 92, 98, 119, 139, 173, 178
LIG.S.4-5        stock  1268     34       12, 19, 30, 32, 61, 70, 80-81, 83, 89, 92, 98, 107, 117, 119, 121, 129, 134, 138, 141, 154, 160-161, 169-170, 173, 177-178, 183, 186-187, 191-193
LIG.SDT.S.8      stock  16       2        83, 92
M1.S.2           stock  1292     34       12, 19, 30, 32, 61, 70, 80-81, 83, 89, 92, 98, 107, 117, 119, 121, 129, 134, 138, 141, 154, 160-161, 169-170, 173, 177-178, 183, 186-187, 191-193
M4.S.3           stock  6        3        81, 134, 161
M4.S.4           stock  4        2        81, 134
M4.S.5           stock  252      28       12, 19, 30, 32, 59, 61, 69, 80-81, 83, 89, 92, 98, 107, 117, 119, 121, 129, 141, 154, 161, 170, 173, 177-178, 183, 186, 198
M5.S.5           stock  46       15       61, 69, 81, 83, 89, 117, 119, 129, 141, 154, 174-175, 184, 186, 194
V0.S.1           stock  241      23       12, 32, 61, 69, 81, 83, 89, 92, 98, 107, 117, 119, 121, 139, 141, 154, 161, 173, 178, 183, 193, 196, 198
V1.S.4           stock  32       2        83, 92
V2.M3.AUX.2      stock  2913     46       0-3, 9-10, 12, 19-20, 30, 32, 59, 61, 70, 80-81, 83, 92, 98, 107, 117, 121, 129, 134, 138, 141, 154, 160-161, 169-170, 173-175, 177-178, 183-184, 187, 190-195, 198
V4.M5.AUX.2      stock  8126     59       0-3, 9-10, 12, 19-20, 30, 32, 59, 61, 69-70, 80-81, 83, 89, 92, 98, 107, 110, 117, 119-121, 129-130, 134, 138-141, 150, 154, 160-161, 169-170, 173-175, 177-179, 183-184, 186-187, 190-196, 198-199
V5.M6.AUX.2      stock  1996     59       0-3, 9-10, 12, 19-20, 30, 32, 59, 61, 69-70, 80-81, 83, 89, 92, 98, 107, 110, 117, 119-121, 129-130, 134, 138-141, 150, 154, 160-161, 169-170, 173-175, 177-179, 183-184, 186-187, 190-196, 198-199
V6.M7.AUX.2      stock  5404     59       0-3, 9-10, 12, 19-20, 30, 32, 59, 61, 69-70, 80-81, 83, 89, 92, 98, 107, 110, 117, 119-121, 129-130, 134, 138-141, 150, 154, 160-161, 169-170, 173-175, 177-179, 183-184, 186-187, 190-196, 198-199
V7.M8.AUX.2      stock  22022    59       0-3, 9-10, 12, 19-20, 30, 32, 59, 61, 69-70, 80-81, 83, 89, 92, 98, 107, 110, 117, 119-121, 129-130, 134, 138-141, 150, 154, 160-161, 169-170, 173-175, 177-179, 183-184, 186-187, 190-196, 198-199
===============  =====  =======  =======  ===================================================================================================================================================================================================

Verdict
-------

**pass**: 0 markers of judged rules and 44330 stock markers in 59 windows. Clipping took 36 s and the deck 504 s with up to 4 clips at once, 540 s in all.

