.. written by make drc-rest on layout-50's block (run drc-50)

DRC of the windows no draw checked
==================================

Layout ``9cd5f34cd0ed`` (SHA-256 of ``build/flow/6_final.gds``), 20 x 10 = 200 windows of 9.504 x 9.720 um, index row x 20 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
-----------

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 1 run folder.

===============  ===================
rule             markers in the runs
===============  ===================
GATE.ACTIVE.S.4  1
LIG.LISD.S.7     64
LIG.S.4-5        2150
LIG.SDT.S.8      4
M1.S.2           2163
M4.S.3           29
M4.S.4           13
M4.S.5           668
M5.S.5           84
V0.S.1           121
V1.S.4           8
V2.M3.AUX.2      3025
V4.M5.AUX.2      6150
V5.M6.AUX.2      2592
V6.M7.AUX.2      4320
V7.M8.AUX.2      18136
===============  ===================

Windows
-------

160 windows: 0-7, 9-23, 26, 28-34, 36-42, 45, 48-57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153-156, 158-162, 164-165, 167-172, 174-181, 184, 186-199. Marker counts per window and rule, with judged rules first.

======  ======  ===  =================  ===============  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  GATE.S.1 (judged)  GATE.ACTIVE.S.4  LIG.LISD.S.7  LIG.S.4-5  LIG.SDT.S.8  M1.S.2  M4.S.3  M4.S.4  M4.S.5  M5.S.5  V0.S.1  V1.S.4  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  =================  ===============  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0                  0                0             0          0            0       0       0       0       0       0       0       56           116          8            56           147          477     210   18
1       1       0    0                  0                0             19         0            19      0       0       0       0       2       0       56           116          10           112          294          1050    210   30
2       2       0    0                  0                0             23         0            24      0       0       0       0       1       0       56           116          18           84           294          1342    282   34
3       3       0    0                  0                0             37         0            37      0       0       2       0       0       0       56           116          13           112          294          1475    282   33
4       4       0    0                  0                0             45         0            45      0       0       0       0       0       0       84           174          21           84           147          1738    212   33
5       5       0    0                  0                0             53         0            55      0       0       0       0       0       0       56           116          14           112          294          1441    212   37
6       6       0    0                  0                0             58         0            57      0       0       2       0       0       0       56           116          10           84           294          1527    212   37
7       7       0    0                  0                0             56         0            55      2       0       6       0       0       0       56           116          21           112          294          1285    214   37
9       9       0    0                  0                0             42         0            46      0       0       10      0       0       0       84           174          27           112          294          1467    142   40
10      10      0    0                  1                0             24         0            28      0       0       6       2       2       0       56           116          38           84           294          1701    318   44
11      11      0    0                  0                0             51         0            56      0       0       10      0       2       0       56           116          29           112          294          1387    424   43
12      12      0    0                  0                0             23         0            22      0       0       12      0       0       0       56           116          13           84           147          1663    478   40
13      13      0    0                  0                0             15         0            15      0       0       0       2       0       0       28           98           40           112          294          783     584   22
14      14      0    0                  0                0             0          0            0       0       0       0       4       0       0       28           98           27           84           294          429     512   15
15      15      0    0                  0                0             0          0            0       0       0       0       4       0       0       56           116          47           112          294          551     529   24
16      16      0    0                  0                0             13         0            14      0       0       4       0       3       0       0            80           77           88           168          850     722   13
17      17      0    0                  0                0             21         0            20      0       0       4       0       0       0       56           116          24           108          273          1342    546   33
18      18      0    0                  0                0             10         0            10      0       0       0       0       0       0       56           116          12           92           294          1182    440   32
19      19      0    0                  0                0             0          0            0       0       0       0       0       0       0       56           116          8            76           147          467     440   23
20      0       1    0                  0                0             0          0            0       0       0       0       0       0       0       72           140          9            56           294          643     264   26
21      1       1    0                  0                0             17         0            16      0       0       2       0       0       0       72           140          12           112          588          1412    264   41
22      2       1    0                  0                8             71         0            73      0       0       12      0       6       0       72           140          43           84           441          2361    354   48
23      3       1    0                  0                8             42         0            42      0       0       30      0       2       0       72           140          66           112          588          2279    354   49
26      6       1    0                  0                8             28         0            33      0       0       24      7       2       0       72           140          95           84           441          2454    266   50
28      8       1    0                  0                12            47         0            46      0       0       14      0       3       0       72           140          46           84           441          2462    268   51
29      9       1    0                  0                24            59         3            59      2       0       14      4       9       10      108          210          50           112          588          2420    178   55
30      10      1    0                  1                60            33         12           33      0       0       4       0       27      20      72           140          39           84           441          3136    372   53
31      11      1    0                  1                0             29         0            29      0       0       2       0       0       0       72           140          18           112          588          2454    478   49
32      12      1    0                  0                12            66         0            66      0       0       4       2       5       0       72           140          38           84           441          2597    532   53
33      13      1    0                  0                0             57         0            57      0       0       6       2       2       0       36           122          74           112          588          1151    638   30
34      14      1    0                  0                0             0          0            0       0       0       0       26      0       0       36           122          124          84           441          778     548   19
36      16      1    0                  0                0             10         0            10      0       0       2       2       1       0       0            104          66           88           462          989     812   15
37      17      1    0                  0                0             78         0            81      0       0       0       0       9       0       72           140          41           108          567          1981    618   48
38      18      1    0                  0                8             84         0            82      3       1       4       0       12      0       72           140          38           92           483          2261    512   53
39      19      1    0                  0                0             61         0            60      0       0       2       2       4       0       72           140          32           76           399          1202    512   37
40      0       2    0                  0                0             0          0            0       0       0       0       0       0       0       72           144          11           56           294          954     318   27
41      1       2    0                  0                0             8          0            8       0       0       0       0       0       0       72           144          24           112          588          1843    318   41
42      2       2    0                  0                0             62         0            63      0       0       8       2       3       0       72           144          39           84           441          2590    426   47
45      5       2    0                  0                0             90         0            90      0       0       22      0       0       0       72           144          55           112          588          2431    320   50
48      8       2    0                  0                28            88         8            88      2       2       10      0       16      16      72           144          36           84           441          2828    322   49
49      9       2    0                  0                4             74         1            73      1       1       18      4       2       2       108          216          52           112          588          2516    214   56
50      10      2    0                  0                8             49         2            49      0       0       12      4       4       4       72           144          49           84           441          3005    426   55
51      11      2    0                  0                8             26         0            26      0       0       12      2       2       0       72           144          36           112          588          2044    532   52
52      12      2    0                  0                8             22         0            22      2       0       4       0       2       0       72           144          18           84           441          2459    586   51
53      13      2    0                  0                0             7          0            7       0       0       2       0       0       0       36           124          18           112          588          1075    692   30
54      14      2    0                  0                0             0          0            0       0       0       0       0       0       0       36           124          29           84           441          920     584   18
55      15      2    0                  0                0             0          0            0       0       0       0       4       0       0       72           144          19           112          588          863     637   29
56      16      2    0                  0                0             6          0            9       0       0       2       0       0       0       0            104          30           88           462          1135    902   15
57      17      2    0                  0                8             76         0            74      0       0       6       0       7       0       72           144          13           108          567          2236    690   49
60      0       3    0                  0                0             19         0            18      0       0       6       0       0       0       72           144          17           112          252          1210    372   31
61      1       3    0                  0                0             39         0            40      0       0       10      0       0       0       72           144          35           224          504          2287    372   53
62      2       3    0                  0                0             63         0            63      0       0       14      0       4       0       72           144          72           168          357          2784    499   56
63      3       3    0                  0                4             100        0            100     0       0       22      0       2       0       72           144          70           224          504          2605    499   65
64      4       3    0                  0                0             88         0            89      1       1       34      6       0       0       108          216          169          168          399          2890    375   67
65      5       3    0                  0                0             90         0            90      0       0       27      2       0       0       72           144          112          224          504          2501    375   68
66      6       3    0                  0                8             17         0            16      2       2       114     34      2       0       72           144          384          168          357          3076    375   69
70      10      3    0                  0                8             64         0            63      0       0       12      0       2       0       72           144          60           168          357          3104    512   65
72      12      3    0                  0                4             70         0            74      0       0       6       0       3       0       72           144          34           168          399          2483    719   56
73      13      3    0                  0                0             89         0            85      2       0       4       0       3       0       66           136          37           224          504          2035    856   52
74      14      3    0                  0                8             55         0            55      0       0       2       0       4       0       96           196          48           168          357          1926    729   47
75      15      3    0                  0                0             14         0            14      0       0       4       0       1       0       72           144          30           224          504          1632    816   40
76      16      3    11                 0                0             59         0            59      0       0       8       0       1       0       60           128          32           176          414          1825    1086  43
77      17      3    0                  0                0             65         0            65      0       0       6       0       0       0       72           144          28           216          489          2306    825   53
78      18      3    0                  0                8             72         0            74      0       0       8       2       4       0       72           144          27           184          399          2648    688   53
79      19      3    0                  0                0             66         0            64      0       0       2       0       9       0       72           144          23           152          357          1448    688   39
80      0       4    0                  0                0             27         0            27      0       0       4       0       0       0       72           144          34           56           196          1717    390   39
81      1       4    0                  0                8             61         0            63      2       0       2       4       2       0       72           144          30           112          392          2844    390   57
83      3       4    0                  0                4             87         0            84      0       0       26      2       3       0       72           144          103          112          392          2971    523   57
84      4       4    0                  0                0             58         0            58      0       0       48      12      0       0       108          216          234          84           343          3304    401   62
85      5       4    0                  0                8             49         0            48      3       3       71      10      2       0       72           144          214          112          392          3148    406   66
86      6       4    0                  0                8             73         0            74      1       1       64      16      2       0       72           144          264          84           245          3329    411   73
87      7       4    0                  0                0             60         0            63      0       0       44      10      0       0       72           144          179          112          392          2481    421   71
88      8       4    0                  0                8             95         0            92      0       0       19      4       3       1       72           144          55           84           343          3319    426   75
89      9       4    0                  0                4             91         2            92      0       0       28      0       4       3       108          216          43           112          392          2807    298   72
91      11      4    0                  0                0             29         0            30      0       0       10      0       0       0       72           144          61           112          392          2601    719   69
92      12      4    0                  0                8             96         0            93      0       0       8       0       8       0       72           144          55           84           343          3046    792   67
93      13      4    0                  0                0             83         0            84      0       0       40      2       4       0       72           144          79           112          392          2878    931   67
95      15      4    0                  0                8             82         0            78      0       0       0       0       3       0       72           144          29           112          392          2504    914   53
99      19      4    0                  0                0             52         0            50      0       0       10      0       3       0       72           144          23           76           301          1399    712   38
101     1       5    0                  0                8             29         0            28      4       2       14      2       2       0       72           144          51           112          574          2289    390   57
102     2       5    0                  0                0             34         0            34      0       0       14      0       1       0       72           144          43           84           427          2175    523   57
103     3       5    0                  0                0             85         0            86      2       0       24      2       3       0       72           144          64           112          574          2355    523   56
104     4       5    0                  0                0             49         0            48      1       1       84      8       0       0       108          216          191          84           434          2771    455   58
105     5       5    0                  0                0             10         0            11      0       0       113     30      0       0       72           144          449          112          574          2604    496   61
106     6       5    0                  0                0             55         0            54      1       1       100     40      0       0       72           144          486          84           427          2875    537   60
107     7       5    0                  0                0             37         0            40      2       2       50      10      0       0       72           144          203          112          574          1946    601   57
108     8       5    0                  0                0             74         0            73      0       0       20      2       1       0       72           144          97           84           434          2749    642   52
109     9       5    0                  0                4             63         0            61      1       1       24      0       1       0       108          216          56           112          574          2196    550   53
110     10      5    0                  0                0             32         0            32      0       0       22      0       2       0       72           144          56           84           427          2633    809   52
111     11      5    0                  0                0             100        0            100     0       0       30      2       6       0       72           144          80           112          574          2401    917   52
114     14      5    0                  0                0             114        0            114     0       0       24      2       7       0       108          216          46           84           427          2479    886   51
115     15      5    0                  0                0             83         0            83      0       0       2       0       0       0       72           144          20           112          574          2055    1004  47
117     17      5    0                  0                0             89         0            89      0       0       4       0       5       0       72           144          29           108          554          2149    843   54
118     18      5    0                  0                8             89         0            87      0       0       4       2       12      0       72           144          42           92           469          2356    694   52
119     19      5    0                  0                0             19         0            19      0       0       0       0       0       0       72           144          10           76           392          1160    694   33
120     0       6    0                  0                0             17         0            19      0       0       4       0       0       0       72           144          23           56           294          1394    373   37
121     1       6    0                  0                0             42         0            42      2       0       22      6       0       0       72           144          96           112          588          2318    373   50
123     3       6    0                  0                8             35         0            36      0       0       16      0       5       0       72           144          52           112          588          2352    500   48
124     4       6    0                  0                0             89         0            88      0       0       30      4       0       0       108          216          89           84           441          2675    474   51
125     5       6    0                  0                8             60         0            62      0       0       35      6       2       0       72           144          177          112          588          2454    539   55
126     6       6    0                  0                0             76         0            74      0       0       54      12      0       0       72           144          294          84           441          2705    604   59
127     7       6    0                  0                8             57         0            57      0       0       52      2       2       0       72           144          128          112          588          1960    703   59
128     8       6    0                  0                0             73         0            73      0       0       14      2       1       0       72           144          82           84           441          2557    768   56
129     9       6    0                  0                12            26         2            27      0       0       0       0       5       4       108          216          39           112          588          1704    706   57
130     10      6    0                  0                8             23         0            23      0       0       0       0       2       0       72           144          22           84           441          2129    935   52
132     12      6    0                  0                8             97         0            97      0       0       56      0       10      0       72           144          72           84           441          2587    1044  62
133     13      6    0                  0                0             76         0            78      0       0       16      2       4       0       46           164          56           112          588          1526    1051  44
134     14      6    0                  0                0             36         0            34      0       0       6       2       0       0       56           184          44           84           441          1458    892   32
135     15      6    22                 0                8             31         0            33      0       0       12      2       2       0       72           144          36           112          588          1346    1010  41
136     16      6    0                  0                0             37         0            35      0       0       4       0       0       0       20           184          54           88           462          1602    1006  30
138     18      6    0                  0                8             74         0            72      0       0       12      2       9       0       72           153          44           92           483          1960    640   52
139     19      6    0                  0                0             16         0            16      0       0       0       0       0       0       20           175          30           76           399          603     640   20
140     0       7    0                  0                0             17         0            17      0       0       2       0       0       0       72           144          20           56           294          1524    319   40
144     4       7    0                  0                0             45         0            47      0       0       10      0       3       0       108          216          40           84           441          2436    419   56
145     5       7    0                  0                0             105        0            103     0       0       16      4       3       0       72           144          52           112          588          2342    484   61
146     6       7    0                  0                8             87         0            87      0       0       10      4       3       0       72           144          55           84           441          2589    549   56
147     7       7    0                  0                8             86         0            88      1       1       10      0       6       0       72           144          43           112          588          1625    647   53
148     8       7    0                  0                0             64         0            62      0       0       4       0       3       0       72           144          35           84           441          2075    712   50
150     10      7    0                  0                0             30         0            31      0       0       8       0       2       0       72           144          40           84           441          1778    870   41
151     11      7    0                  0                0             49         0            49      0       0       0       0       5       0       72           144          24           112          588          1516    932   43
153     13      7    0                  0                0             55         0            53      0       0       0       0       0       0       36           172          27           112          588          1250    960   30
154     14      7    0                  0                0             0          0            0       0       0       0       0       0       0       36           172          23           84           441          835     820   20
155     15      7    0                  0                0             0          0            0       0       0       2       2       0       0       72           144          26           112          588          774     925   31
156     16      7    0                  0                0             7          0            10      0       0       2       0       0       0       0            200          35           88           462          1188    880   16
158     18      7    0                  0                0             74         0            71      0       0       4       0       2       0       72           157          35           92           483          1561    552   40
159     19      7    0                  0                0             0          0            0       0       0       0       0       0       0       0            187          17           76           399          284     552   7
160     0       8    0                  1                0             10         0            10      2       0       8       0       0       0       72           144          24           56           252          1067    265   33
161     1       8    0                  0                8             30         0            33      0       0       26      0       2       0       72           144          70           112          504          2187    265   52
162     2       8    0                  0                0             33         0            36      1       1       30      4       0       0       72           144          179          84           399          2610    355   54
164     4       8    0                  0                8             73         0            72      1       1       6       0       2       0       108          216          87           84           357          2722    365   53
165     5       8    0                  0                0             25         0            26      0       0       6       2       1       0       72           144          42           112          504          2360    430   54
167     7       8    0                  0                0             16         0            15      0       0       4       0       0       0       36           132          75           112          504          1455    593   26
168     8       8    0                  0                40            1          0            1       2       0       0       16      11      0       36           84           51           84           357          1473    658   32
169     9       8    0                  0                40            18         0            20      0       0       0       12      11      0       72           216          118          112          504          1991    633   22
170     10      8    0                  0                40            15         0            14      0       0       2       26      11      0       0            72           116          84           399          2439    816   21
171     11      8    0                  0                40            3          0            3       0       0       0       0       10      0       72           144          42           112          504          864     878   30
172     12      8    0                  0                8             24         0            24      0       0       0       0       11      0       36           144          23           84           357          1881    909   24
174     14      8    0                  0                0             0          0            0       0       0       0       6       0       0       36           172          36           84           399          994     784   18
175     15      8    0                  0                0             0          0            0       0       0       0       2       0       0       72           144          38           112          504          951     871   33
176     16      8    0                  0                0             11         0            13      0       0       2       4       2       0       0            200          65           88           378          1433    790   16
177     17      8    0                  0                0             90         0            93      0       0       2       0       14      0       72           144          21           108          483          2731    607   59
178     18      8    0                  0                8             73         0            68      2       0       2       0       8       0       72           156          22           92           429          1786    480   46
179     19      8    0                  0                0             0          0            0       0       0       0       0       0       0       0            188          15           76           327          432     480   8
180     0       9    0                  0                0             0          0            0       0       0       0       0       0       0       58           116          8            56           189          534     211   24
181     1       9    0                  0                0             6          0            6       0       0       0       0       0       0       58           116          10           112          378          1220    211   36
184     4       9    0                  0                0             35         0            35      0       0       0       0       0       0       87           174          25           84           231          1728    311   37
186     6       9    0                  0                0             1          0            1       0       0       0       0       0       0       58           116          10           84           336          1678    441   33
187     7       9    0                  0                0             0          0            0       0       0       0       2       2       0       29           108          27           112          378          737     539   16
188     8       9    0                  0                184           0          0            0       0       0       0       2       46      0       29           68           20           84           231          1089    604   26
189     9       9    0                  0                184           6          0            6       0       0       2       14      48      0       58           176          52           112          378          1098    597   18
190     10      9    0                  0                184           5          0            5       0       0       0       6       48      0       0            60           43           84           336          1427    762   19
191     11      9    0                  0                184           0          0            0       0       0       0       2       46      0       58           116          22           112          378          673     824   28
192     12      9    0                  0                0             26         0            27      0       0       4       0       5       0       29           118          26           84           231          1192    855   20
193     13      9    0                  0                0             41         0            40      0       0       2       0       3       0       29           138          22           112          378          981     852   26
194     14      9    0                  0                0             0          0            0       0       0       0       4       0       0       29           138          21           84           336          728     748   16
195     15      9    0                  0                0             0          0            0       0       0       0       6       0       0       58           116          17           112          378          732     817   29
196     16      9    0                  0                0             0          0            0       0       0       0       0       2       0       0            160          27           88           252          960     700   14
197     17      9    0                  0                0             25         0            26      0       0       0       0       0       0       58           116          11           108          357          1490    535   40
198     18      9    0                  0                0             13         0            12      0       0       0       0       2       0       58           126          10           92           348          970     408   32
199     19      9    0                  0                0             0          0            0       0       0       0       0       0       0       0            150          15           76           219          319     408   8
======  ======  ===  =================  ===============  ============  =========  ===========  ======  ======  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
-----

===============  ======  =======  =======  ===============================================================================================================================================================================================================================================================================
rule             class   markers  windows  in windows
===============  ======  =======  =======  ===============================================================================================================================================================================================================================================================================
GATE.S.1         judged  33       2        76, 135
GATE.ACTIVE.S.4  stock   4        4        10, 30-31, 160
LIG.LISD.S.7     stock   1332     53       22-23, 26, 28-30, 32, 38, 48-52, 57, 63, 66, 70, 72, 74, 78, 81, 83, 85-86, 88-89, 92, 95, 101, 109, 118, 123, 125, 127, 129-130, 132, 135, 138, 146-147, 161, 164, 168-172, 178, 188-191
LIG.S.4-5        stock   6619     137      1-7, 9-13, 16-18, 21-23, 26, 28-33, 36-39, 41-42, 45, 48-53, 56-57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153, 156, 158, 160-162, 164-165, 167-172, 176-178, 181, 184, 186, 189-190, 192-193, 197-198
LIG.SDT.S.8      stock   30       7        29-30, 48-50, 89, 129
M1.S.2           stock   6633     137      1-7, 9-13, 16-18, 21-23, 26, 28-33, 36-39, 41-42, 45, 48-53, 56-57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153, 156, 158, 160-162, 164-165, 167-172, 176-178, 181, 184, 186, 189-190, 192-193, 197-198
M4.S.3           stock   45       25       7, 29, 38, 48-49, 52, 64, 66, 73, 81, 85-86, 101, 103-104, 106-107, 109, 121, 147, 160, 162, 164, 168, 178
M4.S.4           stock   21       15       38, 48-49, 64, 66, 85-86, 101, 104, 106-107, 109, 147, 162, 164
M4.S.5           stock   1951     113      3, 6-7, 9-12, 16-17, 21-23, 26, 28-33, 36, 38-39, 42, 45, 48-53, 56-57, 60-66, 70, 72-81, 83-89, 91-93, 99, 101-111, 114-115, 117-118, 120-121, 123-128, 132-136, 138, 140, 144-148, 150, 155-156, 158, 160-162, 164-165, 167, 170, 176-178, 189, 192-193
M5.S.5           stock   435      66       10, 13-15, 26, 29, 32-34, 36, 39, 42, 49-51, 55, 64-66, 78, 81, 83-88, 93, 101, 103-108, 111, 114, 118, 121, 124-128, 133-135, 138, 145-146, 155, 162, 165, 168-170, 174-176, 187-191, 194-195
V0.S.1           stock   591      93       1-2, 10-11, 16, 22-23, 26, 28-30, 32-33, 36-39, 42, 48-52, 57, 62-63, 66, 70, 72-76, 78-79, 81, 83, 85-86, 88-89, 92-93, 95, 99, 101-103, 108-111, 114, 117-118, 123, 125, 127-130, 132-133, 135, 138, 144-148, 150-151, 158, 161, 164-165, 168-172, 176-178, 187-193, 196, 198
V1.S.4           stock   60       8        29-30, 48-50, 88-89, 129
V2.M3.AUX.2      stock   10060    149      0-7, 9-15, 17-23, 26, 28-34, 37-42, 45, 48-55, 57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153-155, 158, 160-162, 164-165, 167-169, 171-172, 174-175, 177-178, 180-181, 184, 186-189, 191-195, 197-198
V4.M5.AUX.2      stock   23266    160      0-7, 9-23, 26, 28-34, 36-42, 45, 48-57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153-156, 158-162, 164-165, 167-172, 174-181, 184, 186-199
V5.M6.AUX.2      stock   9381     160      0-7, 9-23, 26, 28-34, 36-42, 45, 48-57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153-156, 158-162, 164-165, 167-172, 174-181, 184, 186-199
V6.M7.AUX.2      stock   16628    160      0-7, 9-23, 26, 28-34, 36-42, 45, 48-57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153-156, 158-162, 164-165, 167-172, 174-181, 184, 186-199
V7.M8.AUX.2      stock   66949    160      0-7, 9-23, 26, 28-34, 36-42, 45, 48-57, 60-66, 70, 72-81, 83-89, 91-93, 95, 99, 101-111, 114-115, 117-121, 123-130, 132-136, 138-140, 144-148, 150-151, 153-156, 158-162, 164-165, 167-172, 174-181, 184, 186-199
===============  ======  =======  =======  ===============================================================================================================================================================================================================================================================================

Verdict
-------

**FAIL**: 33 markers of judged rules and 144005 stock markers in 160 windows. Clipping took 76 s and the deck 1705 s with up to 4 clips at once, 1780 s in all.

- GATE.S.1 in window 76 (11): (159.17, 31.02), (159.17, 31.05), (159.17, 30.94), (159.17, 31.00), (159.17, 30.97) and 6 more
- GATE.S.1 in window 135 (22): (150.90, 60.51), (151.39, 60.51), (151.39, 60.56), (151.39, 60.67), (151.39, 60.70) and 17 more

