DRC windows of release 4.0, the derivative
==========================================

The derivative's layout (GDS ``0efe41c57ff1``, the same in the working build
and in ``signoff-41``) was drawn as the block's was: the default draw of
``signoff-41`` (``signoff run signoff/zanzibar_prml_ns.toml --release``; its
``report.json``, ``drc/`` and ``layout/`` copied into the working build,
whose GDS is the same) and
``signoff run signoff/zanzibar_prml_ns.toml --only drc --seed N -j 4 --out build/signoff/drc_ns_seedN``
for N = 1 to 20 (run drc-40, 6 to 8 minutes a draw, two draws side by side).

- Every draw passed with no violation.
- Union: 170 of 200 windows (``make OUTLINE=ns drc-windows``). The 30 left
  are seven of the ten windows of the south row (0, 1, 4 to 6, 9) and 10
  above its west end, the west column from row 11 to row 18 (110 to 180), the
  east column at rows 11 to 13, 16 and 17 (119 to 179), window 107, and
  eight windows of the rows from 15 to 19 (151, 174, 175, 186, 191 to 193, 195,
  199). The register files stand on the west and east edges and across the
  north, and the draw, weighted by cell count, rarely falls there or in the
  south row.
- The other 30 windows: ``make OUTLINE=ns drc-rest`` found markers only in
  rules that the passing draws show and sign-off does not judge, and none of
  a judged rule (3 min 24 s at 4 threads). That part is the project's check,
  not the sign-off command's, and signoff/pending keeps it open under a
  ``tool:`` reason.

The two records below were written by ``make OUTLINE=ns drc-windows`` and
``make OUTLINE=ns drc-rest`` and are copied here unchanged but for their
titles.

Coverage record
---------------

Layout ``0efe41c57ff1`` (SHA-256 of 6_final.gds), die 97.20 x 190.08 um, 10 x 20 = 200 windows of 9.720 x 9.504 um. A window's index is row x 10 + column, counted from the lower left corner.

Draws
~~~~~

==============================  =========  =======  ==========  =============  ====
folder                          seed       windows  violations  stock markers  drc
==============================  =========  =======  ==========  =============  ====
build/signoff/zanzibar_prml_ns  not known  40       0           39554          pass
build/signoff/drc_ns_seed1      1          40       0           40356          pass
build/signoff/drc_ns_seed2      2          40       0           41863          pass
build/signoff/drc_ns_seed3      3          40       0           40269          pass
build/signoff/drc_ns_seed4      4          40       0           41746          pass
build/signoff/drc_ns_seed5      5          40       0           43036          pass
build/signoff/drc_ns_seed6      6          40       0           40396          pass
build/signoff/drc_ns_seed7      7          40       0           43048          pass
build/signoff/drc_ns_seed8      8          40       0           42878          pass
build/signoff/drc_ns_seed9      9          40       0           40381          pass
build/signoff/drc_ns_seed10     10         40       0           41726          pass
build/signoff/drc_ns_seed11     11         40       0           43866          pass
build/signoff/drc_ns_seed12     12         40       0           42579          pass
build/signoff/drc_ns_seed13     13         40       0           40195          pass
build/signoff/drc_ns_seed14     14         40       0           43254          pass
build/signoff/drc_ns_seed15     15         40       0           41894          pass
build/signoff/drc_ns_seed16     16         40       0           42863          pass
build/signoff/drc_ns_seed17     17         40       0           41319          pass
build/signoff/drc_ns_seed18     18         40       0           40962          pass
build/signoff/drc_ns_seed19     19         40       0           39497          pass
build/signoff/drc_ns_seed20     20         40       0           41505          pass
==============================  =========  =======  ==========  =============  ====

Windows of each draw
~~~~~~~~~~~~~~~~~~~~

================  ========================================================================================================================================================================  =======================
draw              windows                                                                                                                                                                   windows with violations
================  ========================================================================================================================================================================  =======================
zanzibar_prml_ns  15, 17, 20, 23, 26-27, 37-39, 42, 62, 66, 71-73, 79, 83, 86, 90-91, 95-96, 100, 102, 104, 106, 109, 111, 113, 125, 127, 133, 142, 145, 154, 157-158, 165, 167-168         none
drc_ns_seed1      3, 14, 18, 25, 36, 40, 43-45, 49, 57, 62, 65, 67, 71-72, 75-76, 90, 93-94, 106, 109, 111, 113, 115-116, 123, 125-126, 133, 136, 138, 149, 152, 162, 168, 182, 185, 188    none
drc_ns_seed2      2, 11, 14-15, 17, 28-29, 35-37, 41, 46, 53-55, 57-58, 63-64, 66, 73, 75, 82, 85-86, 93, 96, 98, 102, 105, 111-113, 118, 122, 124, 131, 137, 144, 168                      none
drc_ns_seed3      15-16, 18, 23, 26, 33, 37, 42, 49-52, 54, 60, 65, 82, 85-86, 88, 92, 96, 104-105, 112, 114, 116, 123, 126-128, 136-137, 142, 156, 158, 164, 168, 171, 181, 189            none
drc_ns_seed4      8, 11, 13, 15, 18, 28-29, 44-46, 51, 55-56, 58, 64, 68, 73, 76, 91, 97, 101, 103, 108, 112-113, 118, 131, 133, 136-137, 147, 152, 155-156, 166-167, 171, 176, 182, 197    none
drc_ns_seed5      13, 15, 20-21, 24, 28-29, 31, 34, 36, 39, 45-46, 48, 53-55, 62-66, 74, 77, 84, 87, 91, 95, 104, 111, 113, 116, 132, 135, 143-144, 146, 157, 166, 171                      none
drc_ns_seed6      7, 22-23, 29, 33-35, 37, 40, 47, 53, 55-56, 67, 74-76, 78, 82, 86, 95, 101, 103-104, 112, 114, 118, 124-125, 137, 142-143, 148, 152-153, 156, 159, 163, 172, 181          none
drc_ns_seed7      19, 24, 29, 36, 38, 41, 46, 53-54, 58-59, 61-62, 64, 66, 73, 76, 85-87, 91, 96-98, 123-124, 127, 133, 137, 142-145, 154, 157, 159, 166, 173, 177, 188                     none
drc_ns_seed8      12, 18, 21, 28-29, 39, 41, 43-44, 49, 51-53, 55, 64-65, 67-68, 73-76, 86, 92, 102, 105, 113-114, 118, 124, 126-127, 132, 137, 144, 146, 158-159, 171, 177                 none
drc_ns_seed9      3, 14, 17-19, 22, 25, 29-30, 32, 44, 48, 51, 53, 67, 78, 80, 83, 87, 96-97, 104, 111-112, 116, 118, 122, 124-125, 131, 134, 136, 144, 148-149, 156, 166, 171, 181, 183    none
drc_ns_seed10     15-17, 33, 36, 41-42, 44, 47-51, 53, 57-58, 65, 69, 71, 74, 76-77, 82-84, 86-87, 93-94, 102, 104, 112, 114-115, 122-123, 138, 155, 166, 178                               none
drc_ns_seed11     12, 14, 21, 25, 29, 31, 41-42, 46, 51, 54, 56, 63-64, 66-68, 71, 74-78, 82, 84-85, 87, 95, 101-102, 121, 131, 134, 142, 146, 148, 152-153, 181, 184                       none
drc_ns_seed12     16-18, 33, 44-47, 49-50, 58, 64-66, 68, 70, 73, 75-78, 93, 96, 113, 115-116, 121-122, 126, 132, 141-142, 145, 148, 154, 158, 171, 177-178, 187                            none
drc_ns_seed13     17, 19, 23, 25, 28, 31, 33-34, 36, 38-40, 47-48, 57-58, 65-66, 68, 71, 74-75, 87, 89, 92, 94, 97, 99, 101, 103, 105, 115, 128, 135, 148, 155, 163-165, 167                none
drc_ns_seed14     13-14, 16, 21, 28-29, 38, 41-42, 44, 47, 52-54, 62, 66-67, 73-74, 76, 81, 84, 93, 99, 102, 109, 112, 115, 121, 123, 128, 136, 143-144, 156, 161, 171-172, 176, 178        none
drc_ns_seed15     14, 16, 21-24, 35-36, 40, 44, 48, 54-55, 67, 71, 73, 76-77, 81-83, 90, 93, 95, 103, 108, 113-117, 136-137, 146, 153, 161, 167-168, 171-172                                none
drc_ns_seed16     16, 18, 26-27, 35, 39-41, 43, 48, 54, 58, 63, 65-66, 73, 75-76, 78, 84, 87, 91, 96-97, 103, 111, 114, 117, 133-134, 138, 144, 152, 154, 156-157, 161, 167, 183, 198       none
drc_ns_seed17     11-13, 18, 39-40, 45, 48, 52, 54-56, 58, 68, 71, 76-77, 80, 82-83, 85-86, 88, 91, 97-98, 101, 111, 115, 117, 123-124, 127-128, 131, 145-146, 149, 172, 194                none
drc_ns_seed18     11-12, 14, 26-27, 36-37, 39, 42, 44-45, 52, 55-56, 58, 60, 62, 66, 70-71, 74-76, 78, 84-86, 90, 111, 115, 122, 125-126, 134, 136-137, 142-143, 162, 178                   none
drc_ns_seed19     11, 14, 16, 20, 24-25, 28, 32-33, 35, 42-43, 48, 51-52, 62-63, 73, 85, 95-96, 102, 105, 111, 114, 117, 122, 127, 131, 137, 141-143, 152, 155, 158, 163, 172, 190, 194     none
drc_ns_seed20     3, 15, 19, 24, 27, 29, 41, 46, 55-56, 59, 63, 66, 74, 76-77, 80-81, 90, 93, 95-96, 113, 121, 123-124, 127, 132, 134, 143-144, 153, 158, 168, 173, 176-177, 181, 188, 196  none
================  ========================================================================================================================================================================  =======================

Coverage
~~~~~~~~

170 of 200 windows were checked at least once (85.0%) in 21 draws. The map gives how often each window was checked, top row first, with ``.`` for none.

::

   19  1 . . . 2 . 1 1 1 .
   18  . 5 2 2 1 1 . 1 3 1
   17  . 8 5 2 . . 3 4 4 .
   16  . 3 2 3 2 2 5 5 6 .
   15  . . 6 4 4 4 6 4 6 3
   14  . 2 8 7 8 4 5 1 5 3
   13  . 6 4 5 5 2 7 9 3 .
   12  . 4 6 7 7 5 5 7 4 .
   11  . 9 7 9 7 8 6 4 5 .
   10  1 5 7 5 6 5 2 . 2 3
    9  5 6 3 7 3 7 9 6 3 2
    8  3 3 7 5 6 7 9 7 2 1
    7  2 8 2 + 9 9 + 7 6 1
    6  2 1 7 6 7 8 + 7 6 1
    5  3 7 6 8 9 9 6 4 9 2
    4  6 8 7 4 9 6 7 5 8 5
    3  1 3 2 6 3 5 8 5 4 7
    2  3 5 3 5 5 5 4 4 7 +
    1  . 5 4 4 8 7 7 6 8 4
    0  . . 1 3 . . . 1 1 .
       0 1 2 3 4 5 6 7 8 9

Windows not yet checked (30): 0-1, 4-6, 9-10, 107, 110, 119-120, 129-130, 139-140, 150-151, 160, 169-170, 174-175, 179-180, 186, 191-193, 195, 199.

Rest record
-----------

Layout ``0efe41c57ff1`` (SHA-256 of ``build/flow_ns/6_final.gds``), 10 x 20 = 200 windows of 9.720 x 9.504 um, index row x 10 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
~~~~~~~~~~~

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 21 run folders.

===============  ===================
rule             markers in the runs
===============  ===================
GATE.ACTIVE.S.4  44
GATE.S.1         66
LIG.LISD.S.7     3488
LIG.S.4-5        46648
LIG.SDT.S.8      143
M1.S.2           46337
M4.S.3           275
M4.S.4           87
M4.S.5           16488
M5.S.5           3134
V0.S.1           2694
V1.S.4           336
V2.M3.AUX.2      64084
V4.M5.AUX.2      131626
V5.M6.AUX.2      74355
V6.M7.AUX.2      94980
V7.M8.AUX.2      388402
===============  ===================

Windows
~~~~~~~

30 windows: 0-1, 4-6, 9-10, 107, 110, 119-120, 129-130, 139-140, 150-151, 160, 169-170, 174-175, 179-180, 186, 191-193, 195, 199. Marker counts per window and rule, with judged rules first.

======  ======  ===  ============  =========  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  LIG.LISD.S.7  LIG.S.4-5  M1.S.2  M4.S.3  M4.S.5  M5.S.5  V0.S.1  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  ============  =========  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0             0          0       0       0       0       0       56           112          8            56           147          664     209   18
1       1       0    0             0          0       0       0       0       0       56           112          8            112          294          939     209   26
4       4       0    0             0          0       0       0       0       0       56           112          8            112          294          1048    210   26
5       5       0    0             0          0       0       0       0       0       56           112          10           84           147          1480    210   28
6       6       0    0             13         14      0       0       0       0       56           112          12           112          294          1265    279   26
9       9       0    0             0          0       0       0       0       0       56           112          8            84           147          519     209   17
10      0       1    0             0          0       0       0       0       0       70           140          8            56           294          1174    261   21
107     7       10   0             18         18      2       0       0       1       108          216          27           84           441          2196    525   34
110     0       11   0             0          0       0       0       0       0       0            90           15           56           210          434     388   5
119     9       11   220           9          8       0       12      0       55      0            72           45           84           357          1897    470   11
120     0       12   0             0          0       0       0       0       0       0            84           15           56           231          386     388   5
129     9       12   0             18         17      0       2       2       1       28           98           33           84           378          779     488   14
130     0       13   0             0          0       0       0       0       0       0            78           17           56           294          324     411   5
139     9       13   200           2          1       0       4       2       50      0            72           52           84           441          842     506   9
140     0       14   0             0          0       0       0       0       0       0            92           34           112          294          270     447   5
150     0       15   0             0          0       0       0       0       0       0            84           16           56           231          421     483   6
151     1       15   0             0          0       0       0       0       0       72           156          22           112          462          1156    589   25
160     0       16   0             3          3       0       0       0       0       10           90           34           56           210          1161    482   11
169     9       16   0             12         12      0       2       0       0       12           176          18           84           273          852     490   11
170     0       17   0             25         27      0       2       0       0       70           140          12           56           294          1432    429   26
174     4       17   0             0          0       0       0       0       0       70           216          35           112          588          806     751   20
175     5       17   0             0          0       0       0       0       0       35           120          31           84           441          1218    829   20
179     9       17   0             0          0       0       0       0       0       0            200          17           84           441          74      420   6
180     0       18   0             0          0       0       0       0       0       70           140          9            56           294          1605    377   23
186     6       18   0             14         14      0       2       0       0       0            150          56           112          588          1429    754   18
191     1       19   0             12         13      0       0       0       0       56           112          8            112          294          1090    451   25
192     2       19   0             7          6       0       0       0       0       56           112          8            84           147          1521    578   25
193     3       19   0             0          0       0       0       0       0       28           150          25           112          294          533     712   12
195     5       19   0             0          0       0       0       0       0       28           94           19           84           294          699     706   15
199     9       19   0             0          0       0       0       0       0       0            152          16           84           294          53      279   5
======  ======  ===  ============  =========  ======  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
~~~~~

============  =====  =======  =======  ====================================================================================================================
rule          class  markers  windows  in windows
============  =====  =======  =======  ====================================================================================================================
LIG.LISD.S.7  stock  420      2        119, 139
LIG.S.4-5     stock  133      11       6, 107, 119, 129, 139, 160, 169-170, 186, 191-192
M1.S.2        stock  133      11       6, 107, 119, 129, 139, 160, 169-170, 186, 191-192
M4.S.3        stock  2        1        107
M4.S.5        stock  24       6        119, 129, 139, 169-170, 186
M5.S.5        stock  4        2        129, 139
V0.S.1        stock  107      4        107, 119, 129, 139
V2.M3.AUX.2   stock  1049     20       0-1, 4-6, 9-10, 107, 129, 151, 160, 169-170, 174-175, 180, 191-193, 195
V4.M5.AUX.2   stock  3706     30       0-1, 4-6, 9-10, 107, 110, 119-120, 129-130, 139-140, 150-151, 160, 169-170, 174-175, 179-180, 186, 191-193, 195, 199
V5.M6.AUX.2   stock  626      30       0-1, 4-6, 9-10, 107, 110, 119-120, 129-130, 139-140, 150-151, 160, 169-170, 174-175, 179-180, 186, 191-193, 195, 199
V6.M7.AUX.2   stock  2520     30       0-1, 4-6, 9-10, 107, 110, 119-120, 129-130, 139-140, 150-151, 160, 169-170, 174-175, 179-180, 186, 191-193, 195, 199
V7.M8.AUX.2   stock  9408     30       0-1, 4-6, 9-10, 107, 110, 119-120, 129-130, 139-140, 150-151, 160, 169-170, 174-175, 179-180, 186, 191-193, 195, 199
============  =====  =======  =======  ====================================================================================================================

Verdict
~~~~~~~

**pass**: 0 markers of judged rules and 18132 stock markers in 30 windows. Clipping took 17 s and the deck 131 s with up to 4 clips at once, 148 s in all.
