.. written by make OUTLINE=ns drc-rest on layout-50's derivative (run drc-50)

DRC of the windows no draw checked
==================================

Layout ``0686e5bc3d78`` (SHA-256 of ``build/flow_ns/6_final.gds``), 10 x 20 = 200 windows of 9.720 x 9.504 um, index row x 10 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
-----------

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 1 run folder.

============  ===================
rule          markers in the runs
============  ===================
LIG.LISD.S.7  322
LIG.S.4-5     1989
LIG.SDT.S.8   24
M1.S.2        1995
M4.S.3        17
M4.S.4        7
M4.S.5        656
M5.S.5        79
V0.S.1        157
V1.S.4        50
V2.M3.AUX.2   2953
V4.M5.AUX.2   6078
V5.M6.AUX.2   2835
V6.M7.AUX.2   4084
V7.M8.AUX.2   17512
============  ===================

Windows
-------

160 windows: 0-7, 9-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 110, 112, 114-124, 126, 128-132, 134-141, 143-144, 146-157, 159-164, 166, 169-199. Marker counts per window and rule, with judged rules first.

======  ======  ===  ========================  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  GATE.ACTIVE.S.4 (judged)  LIG.LISD.S.7  LIG.S.4-5  LIG.SDT.S.8  M1.S.2  M4.S.3  M4.S.4  M4.S.5  M5.S.5  V0.S.1  V1.S.4  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  ========================  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0                         0             0          0            0       0       0       0       0       0       0       56           112          8            56           147          664     209   25
1       1       0    0                         0             0          0            0       0       0       0       0       0       0       56           112          8            112          294          852     209   32
2       2       0    0                         0             0          0            0       0       0       0       0       0       0       56           112          8            84           294          1004    279   34
3       3       0    0                         0             0          0            0       0       0       0       0       0       0       84           168          13           112          294          968     279   36
4       4       0    0                         0             12         0            12      0       0       0       0       0       0       56           112          13           112          294          1229    210   36
5       5       0    0                         0             7          0            9       0       0       10      2       0       0       56           112          29           84           147          1601    210   40
6       6       0    1                         0             24         0            26      0       0       15      4       0       0       56           112          33           112          294          1420    279   42
7       7       0    0                         0             10         0            10      0       0       6       0       0       0       84           168          29           84           294          1300    279   38
9       9       0    0                         0             0          0            0       0       0       0       0       0       0       56           112          8            84           147          514     209   23
10      0       1    0                         0             7          0            7       0       0       0       0       0       0       70           140          8            56           294          1831    261   29
11      1       1    0                         0             13         0            13      0       0       0       0       1       0       70           140          8            112          588          2238    261   40
12      2       1    0                         0             0          0            0       0       0       0       0       0       0       70           140          8            84           441          2062    349   37
13      3       1    0                         0             25         0            25      0       0       0       0       0       0       105          210          17           112          588          2286    349   44
14      4       1    0                         0             45         0            45      0       0       32      2       0       0       70           140          85           112          588          3023    262   55
16      6       1    0                         8             16         0            17      0       0       29      4       2       0       70           140          130          112          588          3764    349   61
18      8       1    0                         8             9          0            9       0       0       29      0       2       0       70           140          96           112          588          3339    349   57
19      9       1    0                         0             10         0            10      0       0       6       0       0       0       70           140          24           84           441          1571    261   37
21      1       2    0                         8             49         0            49      0       0       4       0       3       0       70           140          17           112          574          2197    314   59
22      2       2    0                         4             21         0            20      0       0       2       0       1       0       70           140          24           84           427          2348    420   54
25      5       2    0                         0             56         0            56      0       0       6       0       0       0       70           140          28           84           434          2672    336   64
28      8       2    0                         0             30         0            34      0       0       27      4       0       0       70           140          138          112          574          2788    420   68
29      9       2    0                         0             19         0            19      0       0       22      2       0       0       70           140          61           84           434          1654    314   52
30      0       3    0                         0             48         0            47      0       0       5       2       0       0       70           140          20           56           182          2979    366   46
31      1       3    0                         8             54         0            55      2       0       12      0       3       0       70           140          32           112          364          3679    366   68
32      2       3    0                         0             19         0            19      0       0       10      0       0       0       70           140          25           84           217          4023    490   67
33      3       3    0                         0             45         0            48      0       0       4       4       4       0       105          210          53           112          364          3987    490   62
34      4       3    0                         0             54         0            53      0       0       6       2       4       0       70           140          70           112          364          3856    368   66
35      5       3    0                         0             24         0            23      0       0       8       2       2       0       70           140          82           84           329          3772    423   61
36      6       3    0                         8             27         0            27      2       0       4       0       2       0       70           140          44           112          364          3751    490   58
37      7       3    0                         0             63         0            64      2       0       8       0       0       0       105          210          40           84           217          4384    490   56
40      0       4    0                         0             14         0            14      0       0       14      0       0       0       70           140          31           112          266          1354    388   42
41      1       4    0                         0             64         0            65      0       0       20      0       0       0       70           140          44           224          532          2221    388   53
43      3       4    0                         8             88         0            92      0       0       8       0       5       0       105          210          52           224          532          2091    521   51
44      4       4    0                         8             108        0            108     0       0       16      4       4       0       70           140          93           224          532          2290    391   54
45      5       4    0                         0             101        0            99      0       0       14      2       4       0       70           140          115          168          413          2580    469   55
46      6       4    0                         0             82         0            80      0       0       18      2       3       0       70           140          90           224          532          2416    521   51
47      7       4    0                         0             33         0            35      0       0       10      0       1       0       105          210          76           168          385          2483    521   51
48      8       4    0                         8             66         0            67      0       0       4       4       2       0       70           140          64           224          532          2341    521   49
49      9       4    0                         0             33         0            30      0       0       0       0       0       0       70           140          34           168          413          1186    388   32
50      0       5    0                         0             30         0            32      0       0       2       2       0       0       72           144          20           56           294          1391    389   33
51      1       5    0                         8             43         0            41      0       0       10      4       2       0       72           144          75           112          588          2328    389   50
52      2       5    0                         0             30         0            31      0       0       38      6       0       0       72           144          201          84           441          2800    521   51
53      3       5    0                         0             79         0            80      3       3       22      2       0       0       108          216          107          112          588          2414    521   52
54      4       5    0                         0             84         0            85      0       0       36      14      0       0       72           144          243          112          588          2686    392   54
55      5       5    0                         0             44         0            42      1       1       54      10      0       0       72           144          284          84           441          2872    505   57
56      6       5    0                         8             60         0            60      2       2       46      8       2       0       72           144          173          112          588          2677    521   56
57      7       5    0                         0             85         0            87      2       0       30      0       3       0       108          216          107          84           441          2625    521   53
58      8       5    0                         0             32         0            31      0       0       6       0       0       0       72           144          57           112          588          2062    521   51
59      9       5    0                         0             7          0            6       0       0       4       4       0       0       44           112          39           84           441          976     389   23
60      0       6    0                         0             44         0            47      0       0       0       2       2       0       70           140          21           56           294          2348    387   32
61      1       6    0                         8             41         0            38      0       0       20      2       2       0       70           140          106          112          588          3192    387   52
63      3       6    0                         8             82         0            82      4       0       14      2       2       0       105          210          75           112          588          3385    521   53
64      4       6    0                         0             87         0            89      0       0       30      10      0       0       70           140          178          112          588          4053    392   57
65      5       6    0                         8             24         0            21      1       1       98      34      2       0       70           140          395          84           441          4609    527   63
66      6       6    0                         0             18         0            18      0       0       90      24      1       0       70           140          281          112          588          3930    521   66
67      7       6    0                         8             72         0            76      0       0       38      8       2       0       105          210          159          84           441          3881    521   66
68      8       6    0                         0             65         0            61      0       0       8       2       2       0       70           140          69           112          588          2795    521   62
69      9       6    0                         126           0          0            0       0       0       8       2       33      0       0            78           82           84           441          1035    387   17
70      0       7    0                         0             58         0            61      0       0       2       0       2       0       70           140          19           56           189          1793    388   42
74      4       7    0                         0             29         0            29      0       0       105     28      0       0       70           140          384          112          378          3422    402   64
75      5       7    0                         0             89         0            89      0       0       44      9       0       0       70           140          250          84           231          3725    564   66
76      6       7    0                         0             56         0            57      0       0       62      17      0       0       70           140          280          112          378          3423    531   65
77      7       7    0                         0             87         0            88      0       0       26      6       0       0       105          210          148          84           336          3364    522   64
78      8       7    0                         0             67         0            66      0       0       10      2       4       0       70           140          64           112          378          2610    522   57
80      0       8    0                         0             19         0            22      0       0       10      0       1       0       70           140          34           56           252          2484    388   44
81      1       8    0                         8             47         0            48      0       0       12      2       2       0       70           140          51           112          504          3561    388   54
82      2       8    0                         0             65         0            66      0       0       22      0       1       0       70           140          91           84           399          4004    496   55
83      3       8    0                         8             82         0            81      0       0       19      8       2       0       105          210          117          112          504          3579    523   56
84      4       8    0                         0             2          0            2       0       0       77      22      0       0       70           140          333          112          504          3732    421   59
85      5       8    0                         8             82         0            83      0       0       44      8       2       0       70           140          194          84           357          4211    596   55
87      7       8    0                         8             83         0            85      2       2       34      6       3       0       105          210          147          84           399          4323    523   57
88      8       8    0                         8             77         0            76      0       0       8       0       6       0       70           140          75           112          504          2952    523   52
89      9       8    0                         40            15         0            13      0       0       18      0       10      0       0            72           84           84           357          1214    415   13
93      3       9    0                         28            86         5            86      0       0       20      8       15      9       105          210          66           112          588          2288    525   52
94      4       9    0                         0             71         0            71      0       0       18      6       1       0       70           140          109          112          588          2561    440   54
97      7       9    0                         8             76         0            75      0       0       14      0       3       0       105          210          110          84           441          2316    525   51
98      8       9    0                         12            53         0            55      0       0       6       0       8       0       70           140          64           140          588          1970    525   52
99      9       9    0                         172           17         0            16      0       0       6       2       45      0       24           102          71           168          441          1146    435   21
103     3       10   0                         20            70         5            70      1       1       26      4       10      10      108          216          88           112          588          2193    525   54
105     5       10   0                         8             59         0            61      0       0       6       0       4       0       72           144          44           84           441          2557    617   50
107     7       10   0                         0             73         0            72      3       1       10      2       5       0       108          216          44           84           441          2291    525   46
110     0       11   0                         0             0          0            0       0       0       0       0       0       0       0            90           16           56           210          432     388   6
112     2       11   0                         0             66         0            67      3       2       12      0       0       0       70           140          36           84           273          4063    441   59
114     4       11   0                         0             68         0            65      0       0       8       0       0       0       70           140          42           112          420          4037    474   63
115     5       11   0                         0             64         0            66      0       0       8       0       5       0       70           140          22           84           357          3930    596   59
116     6       11   0                         0             73         0            74      0       0       44      10      3       0       70           140          108          112          420          3903    602   62
117     7       11   0                         0             102        0            99      0       0       38      0       8       0       105          210          75           84           273          4055    523   58
118     8       11   0                         0             17         0            18      0       0       0       0       0       0       70           140          12           112          420          2639    523   46
119     9       11   0                         224           5          0            4       0       0       2       0       58      0       0            72           40           84           357          1505    470   15
120     0       12   0                         0             0          0            0       0       0       0       0       0       0       0            84           20           56           231          407     388   7
121     1       12   0                         0             51         0            51      0       0       16      6       0       0       70           152          74           112          462          1850    388   47
122     2       12   0                         0             23         0            24      0       0       12      0       0       0       70           140          37           84           315          3289    423   63
123     3       12   0                         8             28         0            27      0       0       16      0       2       0       105          210          47           112          462          3052    523   61
124     4       12   0                         0             34         0            34      0       0       20      0       0       0       70           140          34           112          462          3035    491   61
126     6       12   0                         8             105        0            104     2       0       30      2       9       0       70           140          60           112          462          3106    620   63
128     8       12   0                         0             26         0            27      0       0       0       0       2       0       70           140          17           112          462          2089    523   46
129     9       12   0                         0             25         0            23      0       0       0       6       1       0       28           98           48           84           378          870     488   20
130     0       13   0                         0             0          0            0       0       0       0       0       0       0       0            78           18           56           294          332     411   7
131     1       13   0                         0             65         0            65      0       0       8       4       7       0       70           150          70           112          588          2294    446   44
132     2       13   0                         0             54         0            54      0       0       6       0       0       0       70           140          42           84           441          3982    497   57
134     4       13   0                         0             52         0            53      0       0       0       0       0       0       70           140          18           112          588          3008    608   59
135     5       13   0                         0             93         0            94      0       0       8       0       5       0       70           140          30           84           441          3659    656   60
136     6       13   0                         0             63         0            63      0       0       56      8       5       0       70           140          120          112          588          4311    724   64
137     7       13   0                         0             77         0            76      0       0       30      4       9       0       105          210          80           84           441          3913    592   63
138     8       13   0                         0             47         0            46      0       0       0       0       0       0       70           140          9            112          588          2203    557   47
139     9       13   0                         200           0          0            0       0       0       2       0       50      0       0            72           52           84           441          816     506   13
140     0       14   0                         0             0          0            0       0       0       0       0       0       0       0            92           33           112          294          280     447   8
141     1       14   0                         0             74         0            75      2       0       18      4       6       0       70           152          127          224          588          1396    518   49
143     3       14   0                         0             82         0            82      0       0       10      0       7       0       105          210          56           224          588          2214    758   68
144     4       14   0                         0             77         0            78      0       0       4       0       11      0       70           140          30           224          588          2031    712   64
146     6       14   0                         0             80         0            82      0       0       2       2       3       0       70           140          30           224          588          1850    829   63
147     7       14   0                         0             74         0            73      2       0       4       0       3       0       105          210          42           168          441          2252    664   56
148     8       14   0                         8             69         0            71      0       0       4       0       8       0       70           140          36           224          588          1976    593   54
149     9       14   0                         24            65         0            62      0       0       2       0       14      0       48           114          20           168          441          1228    522   33
150     0       15   0                         0             0          0            0       0       0       0       0       0       0       0            84           14           56           231          432     483   8
151     1       15   0                         0             53         0            56      0       0       8       0       10      0       72           156          46           112          462          1503    589   48
152     2       15   0                         8             86         0            83      2       0       8       2       10      0       72           144          57           84           378          2893    695   62
153     3       15   0                         0             81         0            82      2       2       30      4       9       0       108          216          89           112          462          2682    881   67
154     4       15   0                         0             94         0            94      0       0       12      0       2       0       72           144          54           112          462          2614    800   66
155     5       15   0                         0             75         0            75      0       0       4       2       1       0       72           144          39           84           315          2751    880   59
156     6       15   0                         0             49         0            48      0       0       4       0       0       0       72           144          20           112          462          2349    917   55
157     7       15   0                         0             52         0            52      0       0       6       0       0       0       108          216          31           84           378          2655    734   55
159     9       15   0                         0             93         0            91      0       0       12      0       10      0       72           144          13           84           315          1657    522   40
160     0       16   0                         0             2          0            2       0       0       0       2       0       0       10           90           36           56           210          1411    482   15
161     1       16   0                         0             19         0            19      0       0       0       0       5       0       70           150          41           112          420          2787    609   40
162     2       16   0                         0             70         0            70      0       0       12      2       8       0       70           140          67           84           357          4136    736   55
163     3       16   0                         0             35         0            36      0       0       4       0       0       0       47           190          84           112          420          2675    923   34
164     4       16   0                         0             28         0            27      0       0       2       0       0       0       70           196          63           112          420          1977    821   35
166     6       16   0                         0             35         0            37      0       0       6       0       0       0       12           138          61           112          420          2440    930   34
169     9       16   0                         0             10         0            9       0       0       0       0       0       0       12           176          16           84           273          765     490   14
170     0       17   0                         0             42         0            45      0       0       2       0       7       0       70           140          40           56           294          1398    429   36
171     1       17   0                         0             87         0            85      0       0       10      0       7       0       70           140          55           112          588          2466    556   62
172     2       17   0                         8             85         0            84      0       0       16      4       7       0       70           140          72           84           441          2920    683   63
173     3       17   0                         0             37         0            37      0       0       5       0       2       0       35           194          35           112          588          1213    853   28
174     4       17   0                         0             0          0            0       0       0       0       2       0       0       70           216          59           112          588          806     751   31
175     5       17   0                         0             0          0            0       0       0       0       0       0       0       35           120          24           84           441          1219    829   32
176     6       17   0                         0             36         0            36      0       0       0       0       0       0       0            150          30           112          588          1556    842   30
177     7       17   0                         0             52         0            52      3       1       22      0       0       0       105          210          43           84           441          3077    674   64
178     8       17   0                         8             76         0            76      0       0       6       0       2       0       70           140          25           112          588          1816    547   51
179     9       17   0                         0             0          0            0       0       0       0       0       0       0       0            200          18           84           441          58      420   9
180     0       18   0                         0             24         0            24      0       0       4       0       2       0       70           140          28           56           294          1609    377   37
181     1       18   0                         0             78         0            82      0       0       4       0       12      0       70           140          53           112          588          3014    504   57
182     2       18   0                         8             88         0            88      0       0       16      0       16      0       70           140          59           84           441          3979    631   56
183     3       18   0                         0             35         0            31      0       0       13      2       4       0       35           196          57           112          588          1596    782   26
184     4       18   0                         0             0          0            0       0       0       2       4       0       0       70           214          45           112          588          934     680   25
185     5       18   0                         0             0          0            0       0       0       0       0       0       0       35           120          35           84           441          1338    759   25
186     6       18   0                         0             15         0            16      0       0       0       0       0       0       0            150          45           112          588          1339    754   23
187     7       18   0                         0             46         0            46      0       0       0       0       0       0       105          210          25           84           441          2903    603   52
188     8       18   0                         0             39         0            38      0       0       0       0       0       0       70           140          10           112          588          2018    476   43
189     9       18   0                         0             0          0            0       0       0       0       0       0       0       0            200          17           84           441          51      349   7
190     0       19   0                         0             0          0            0       0       0       0       0       0       0       56           112          8            56           147          591     324   26
191     1       19   0                         0             8          0            9       0       0       0       0       0       0       56           112          24           112          294          1105    451   36
192     2       19   0                         0             22         0            23      0       0       0       0       0       0       56           112          42           84           147          1742    578   35
193     3       19   0                         0             7          0            5       0       0       2       0       2       0       28           150          25           112          294          699     712   18
194     4       19   0                         0             0          0            0       0       0       0       0       0       0       56           170          23           112          294          548     610   20
195     5       19   0                         0             0          0            0       0       0       0       2       0       0       28           94           16           84           294          697     706   20
196     6       19   0                         0             0          0            0       0       0       0       0       2       0       0            114          21           112          294          636     666   17
197     7       19   0                         0             0          0            0       0       0       0       0       0       0       84           168          12           84           147          1329    533   31
198     8       19   0                         0             0          0            0       0       0       0       0       2       0       56           112          11           112          294          699     406   27
199     9       19   0                         0             0          0            0       0       0       0       0       0       0       0            152          16           84           294          53      279   7
======  ======  ===  ========================  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
-----

===============  ======  =======  =======  ============================================================================================================================================================================================================================================================================
rule             class   markers  windows  in windows
===============  ======  =======  =======  ============================================================================================================================================================================================================================================================================
GATE.ACTIVE.S.4  judged  1        1        6
LIG.LISD.S.7     stock   1074     38       16, 18, 21-22, 31, 36, 43-44, 48, 51, 56, 61, 63, 65, 67, 69, 81, 83, 85, 87-89, 93, 97-99, 103, 105, 119, 123, 126, 139, 148-149, 152, 172, 178, 182
LIG.S.4-5        stock   6784     134      4-7, 10-11, 13-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-68, 70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 112, 114-119, 121-124, 126, 128-129, 131-132, 134-138, 141, 143-144, 146-149, 151-157, 159-164, 166, 169-173, 176-178, 180-183, 186-188, 191-193
LIG.SDT.S.8      stock   10       2        93, 103
M1.S.2           stock   6801     134      4-7, 10-11, 13-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-68, 70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 112, 114-119, 121-124, 126, 128-129, 131-132, 134-138, 141, 143-144, 146-149, 151-157, 159-164, 166, 169-173, 176-178, 180-183, 186-188, 191-193
M4.S.3           stock   41       19       31, 36-37, 53, 55-57, 63, 65, 87, 103, 107, 112, 126, 141, 147, 152-153, 177
M4.S.4           stock   16       10       53, 55-56, 65, 87, 103, 107, 112, 153, 177
M4.S.5           stock   2072     117      5-7, 14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-48, 50-59, 61, 63-70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 112, 114-117, 119, 121-124, 126, 131-132, 135-137, 139, 141, 143-144, 146-149, 151-157, 159, 162-164, 166, 170-173, 177-178, 180-184, 193
M5.S.5           stock   378      65       5-6, 14, 16, 28-30, 33-35, 44-46, 48, 50-56, 59-61, 63-69, 74-78, 81, 83-85, 87, 93-94, 99, 103, 107, 116, 121, 126, 129, 131, 136-137, 141, 146, 152-153, 155, 160, 162, 172, 174, 183-184, 195
V0.S.1           stock   556      85       11, 16, 18, 21-22, 31, 33-36, 43-48, 51, 56-57, 60-61, 63, 65-70, 78, 80-83, 85, 87-89, 93-94, 97-99, 103, 105, 107, 115-117, 119, 123, 126, 128-129, 131, 135-137, 139, 141, 143-144, 146-149, 151-155, 159, 161-162, 170-173, 178, 180-183, 193, 196, 198
V1.S.4           stock   19       2        93, 103
V2.M3.AUX.2      stock   10386    145      0-7, 9-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-68, 70, 74-78, 80-85, 87-88, 93-94, 97-99, 103, 105, 107, 112, 114-118, 121-124, 126, 128-129, 131-132, 134-138, 141, 143-144, 146-149, 151-157, 159-164, 166, 169-175, 177-178, 180-185, 187-188, 190-195, 197-198
V4.M5.AUX.2      stock   23832    160      0-7, 9-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 110, 112, 114-124, 126, 128-132, 134-141, 143-144, 146-157, 159-164, 166, 169-199
V5.M6.AUX.2      stock   10502    160      0-7, 9-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 110, 112, 114-124, 126, 128-132, 134-141, 143-144, 146-157, 159-164, 166, 169-199
V6.M7.AUX.2      stock   16996    160      0-7, 9-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 110, 112, 114-124, 126, 128-132, 134-141, 143-144, 146-157, 159-164, 166, 169-199
V7.M8.AUX.2      stock   67613    160      0-7, 9-14, 16, 18-19, 21-22, 25, 28-37, 40-41, 43-61, 63-70, 74-78, 80-85, 87-89, 93-94, 97-99, 103, 105, 107, 110, 112, 114-124, 126, 128-132, 134-141, 143-144, 146-157, 159-164, 166, 169-199
===============  ======  =======  =======  ============================================================================================================================================================================================================================================================================

Verdict
-------

**FAIL**: 1 marker of judged rules and 147080 stock markers in 160 windows. Clipping took 89 s and the deck 1824 s with up to 4 clips at once, 1913 s in all.

- GATE.ACTIVE.S.4 in window 6 (1): (67.81, 9.25)

