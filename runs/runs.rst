Runs
====

Slack is setup at SS and hold at FF, in ps, with total negative slack in ns.
The signoff rows are the sign-off run's extracted timing on the routed
database, and their DRC figure is the router's violation count. The DR row of
run 13 is the ECO stage's extraction of the routed database. Run 14 is the
global-route stage alone on run 13's clock-tree database, run 15 placement
and clock tree on run 13's floorplan, and run 17 the ECO repair of run 13's
routed database, signed off for routing, LVS and slack alone. Run 19 is a
clean ``make signoff`` that stopped at the views stage; its route and ECO rows
are the ECO stage's extractions. Run 20 reran run 19's ECO stage and every
later stage; its signoff DRC figure counts sign-off's routing markers, since
the router ended at 0. Run 21's ECO route row gives the router's count
when the run was stopped. Run 22 reran the ECO stage and every later stage
up to GDS on run 20's routed stages with the marker check, and was signed
off for routing and drc alone; its DRC figure counts sign-off's routing
markers. Run 23 is the release run, a clean ``make signoff`` on 46f41b6
whose stages up to detailed route equal run 19's byte for byte (its GR and
DR rows repeat run 18's and run 19's figures for that reason) and whose ECO
stage equals run 22's; it ended ``SIGNOFF PASS``. Run 24 is the first build
of release 1.1 on a copy of run 23's build folder: its ECO route row is the
cone stage's first route (third attempt), carried by hand through the ECO,
final, GDS and views stages, and its signoff row is the sign-off run of the
release 1.1 configuration, whose DRC figure counts sign-off's routing
markers. Run 25 is the cone stage of release 1.1 alone, again on a copy of
run 23's build folder: its ECO route row gives the router's count at the
end of the stage's third route, whose tile check found 91 markers on routed
nets. Runs 26 and 27 are the cone stage with line-end patches on another copy
of run 23's build folder, both with run 25's first route: run 26's ECO route
row gives the router's count at the end of its third route (it was stopped in
its fourth), and run 27's the count at the end of its last route; run 27 was
carried through the ECO, final, GDS and views stages by make and signed off
without ``--record``, and its signoff DRC figure counts sign-off's routing
markers. Run 28 is run 27's cone stage on twelve threads with its first route
routed afresh, in a build folder of its own. Run 29 is the release run of
release 1.1, a clean ``make signoff`` on be7f44d: its release 1.0 rows equal
run 23's (the same databases but for 5 bytes of the name table), its ECO
route row is the cone stage's last route, and both signoff rows ended
``SIGNOFF PASS``; the release 1.1 signoff DRC figure counts sign-off's
routing markers.
Every figure rests on the SRAMs' typical-only views and is an estimate. Areas
include the 4,716 um2 of the ten macros. Run 30 is the first development
build of release 1.2; its clock-tree row has no hold repair, which that stage
no longer makes. Its DR row is the ECO stage's extraction of the routed
database, and its later stages ran by their commands in a copy of its build
folder with the flow of 0d71954 (record Clock tree 1.2, registers). Run 31
is the clock-tree and global-route stages of 0d71954's balancing on run 30's
placement, on four threads. Run 32 is the first release run of release 1.2,
a clean ``make signoff`` on 7cef5ea: its clock-tree and global-route rows
repeat run 31's, its DR row is the ECO stage's extraction of the routed
database, and it ended ``SIGNOFF FAIL`` (record Release run 1.2). Run 33
is ``make signoff`` on be432f4 with the repaired RTL, 10 ps hold margins
and no register bands; its DR row is the ECO stage's extraction of the
routed database (record Release 1.2 repairs). Run 35 lays out the admission repair
(record Release 1.2 with the admission repair, named Release 1.2 admission
in the table): its DR row is the ECO stage's extraction of the routed
database, its ECO VT row the threshold-swap stage's timing on the ECO
stage's extraction, and its signoff DRC figure counts sign-off's routing
markers.
Run 36 is the mapping target of 67caaab up to placement, whose clock-tree
stage was stopped in its first pass (record Release 1.2 clock and mapping
repairs, named Release 1.2 clock and mapping in the table). Run 37 is the clock-tree and global-route stages of ac998ef, whose
balancing times its trials exactly, on a placement made again that equals
run 36's, and run 38 the same placement carried from the clock tree on by
3d62379, whose balancing keeps a change by the guard on the registers below
it and moves the memories by every tap and size (record Release 1.2 exact
clock balancing, named Release 1.2 exact clock in the table).

=====  ========  ===========  ==========  ========  ========  =========  ====  ================  =================
Run    Testers   Stage        Setup WNS   TNS       Hold WNS  Overflow   DRC   Area (um2, util)  Record
=====  ========  ===========  ==========  ========  ========  =========  ====  ================  =================
1      8         synthesis                                                     13,408            First synthesis
2      8         placement    -1654.3     -5678.7   -11.9     0                14,530 (54%)      First placement
3      4         synthesis                                                     12,684            First synthesis
4      4         placement    -316.5      -35.7     -13.5     0                13,723 (54%)      First placement
5      4         placement    -302.6      -27.9     -11.8     0                13,691 (54%)      First placement
6      4         clock tree   -69.5       -1.6      +6.5                       14,607 (58%)      First clock tree
7      4         placement    -218.8      -16.6     -12.0                      14,033 (54%)      Mapping script
8      4         placement    -189.6      -19.9     -11.7     0                13,969 (54%)      Mapping script
9      4         route        -5.6        -0.0      +10.0     0          6118  not finished      First route
10     4         placement    -263.2      -11.9     -11.8     0                13,986 (54%)      Placement closure
11     4         placement    +1.8        0.0       -11.7     0                14,024 (54%)      Placement closure
12     4         placement    +12.9       0.0       -11.7     0                13,953 (54%)      First full pass
12     4         clock tree   0.0         0.0       +9.8                       14,518 (56%)      First full pass
12     4         route (GR)   +0.6        0.0       +10.0     0                14,536 (56%)      First full pass
12     4         signoff      +19.1       0.0       -13.2     0          1135  14,536 (56%)      First full pass
13     4         synthesis                                                     13,073            Second full pass
13     4         placement    +5.8        0.0       -11.9     0                14,107 (54%)      Second full pass
13     4         clock tree   +0.9        0.0       +9.1                       14,564 (56%)      Second full pass
13     4         route (GR)   0.0         0.0       +10.0     0                14,577 (56%)      Second full pass
13     4         route (DR)   +20.5       0.0       -5.7                 0     14,577 (56%)      Second full pass
13     4         signoff      +20.5       0.0       -5.7      0          0     14,577 (56%)      Second full pass
14     4         route (GR)   0.0         0.0       +9.8      0                14,642 (56%)      Hold by class
15     4         placement    +2.6        0.0       -11.9     0                14,156 (54%)      Cloning and constant flops
15     4         clock tree   +1.3        0.0       +9.5                       14,604 (56%)      Cloning and constant flops
16     4         synthesis                                                     12,923            Cloning and constant flops
17     4         signoff      +20.5       0.0       +7.2                 0     14,584 (56%)      ECO hold repair
18     4         synthesis                                                     12,923            Third full pass
18     4         placement    +22.1       0.0       -11.6     0                13,897 (53%)      Third full pass
18     4         clock tree   +1.0        0.0       +9.7                       14,371 (55%)      Third full pass
18     4         route (GR)   +0.1        0.0       +15.0     0                14,445 (55%)      Third full pass
18     4         route (DR)                                                    not finished      Third full pass
19     4         route (DR)   -2.7        -0.0      -4.3                 0     14,445 (55%)      Release run
19     4         ECO          -2.8        -0.0      +10.4                0     14,446 (55%)      Release run
20     4         ECO          +4.9        0.0       +10.4                0     14,446 (55%)      Release run
20     4         signoff      +4.7        0.0       +10.4     0          3     14,446 (55%)      Release run
21     4         ECO route                                                54    not finished      Release run
22     4         ECO          +5.0        0.0       +10.4                0     14,446 (55%)      Corner spacing
22     4         signoff                                                 0     14,446 (55%)      Corner spacing
23     4         synthesis                                                     12,923            Release run 1.0
23     4         route (GR)   +0.1        0.0       +15.0     0                14,445 (55%)      Release run 1.0
23     4         route (DR)   -2.7        -0.0      -4.3                 0     14,445 (55%)      Release run 1.0
23     4         ECO          +5.0        0.0       +10.4                0     14,446 (55%)      Release run 1.0
23     4         signoff      +4.7        0.0       +10.4     0          0     14,446 (55%)      Release run 1.0
24     4         synthesis                                                     12,997            Release 1.1 ECO
24     4         ECO route                                               9                       Release 1.1 ECO
24     4         ECO          +7.9        0.0       +10.3                0     14,481 (56%)      Release 1.1 ECO
24     4         signoff      +7.1        0.0       +10.3     0          261   14,481 (56%)      Release 1.1 ECO
25     4         ECO route                                               12                      Marker boxes
26     4         ECO route                                               7                       Line-end patches
27     4         ECO route                                               0                       Line-end patches
27     4         ECO          +5.8        0.0       +10.3                0     14,481 (56%)      Line-end patches
27     4         signoff      +5.6        0.0       +10.3     0          0     14,481 (56%)      Line-end patches
28     4         ECO route                                               0                       Line-end patches
29     4         synthesis                                                     12,923            Release run 1.1
29     4         route (GR)   +0.1        0.0       +15.0     0                14,445 (55%)      Release run 1.1
29     4         route (DR)   -2.7        -0.0      -4.3                 0     14,445 (55%)      Release run 1.1
29     4         ECO          +5.0        0.0       +10.4                0     14,446 (55%)      Release run 1.1
29     4         signoff      +4.7        0.0       +10.4     0          0     14,446 (55%)      Release run 1.1
29     4         ECO route                                               0                       Release run 1.1
29     4         ECO          +5.8        0.0       +10.3                0     14,481 (56%)      Release run 1.1
29     4         signoff      +5.6        0.0       +10.3     0          0     14,481 (56%)      Release run 1.1
30     4         CTS          +0.8        0.0       -43.5     0                14,250 (55%)      Clock tree 1.2
30     4         GR           +21.2       0.0       +5.0      0                14,328 (55%)      Clock tree 1.2
30     4         DR           +2.7        0.0       -12.3                0     14,328 (55%)      Clock tree 1.2, registers
31     4         CTS          +0.6        0.0       -30.2     0                14,249 (55%)      Clock tree 1.2, registers
31     4         GR           +20.2       0.0       +5.0      0                14,332 (55%)      Clock tree 1.2, registers
32     4         CTS          +0.6        0.0       -30.2     0                14,249 (55%)      Release run 1.2
32     4         GR           +20.2       0.0       +5.0      0                14,332 (55%)      Release run 1.2
32     4         DR           +8.5        0.0       -13.2                0     14,332 (55%)      Release run 1.2
32     4         ECO          +13.9       0.0       -1.8                 0     14,337 (55%)      Release run 1.2
32     4         signoff      +13.9       0.0       -0.8      0          0     14,337 (55%)      Release run 1.2
33     4         synthesis                                                     12,864            Release 1.2 repairs
33     4         CTS          +1.6        0.0       +10.0     0                14,186 (54%)      Release 1.2 repairs
33     4         GR           +20.4       0.0       +10.0     0                14,201 (54%)      Release 1.2 repairs
33     4         DR           +7.6        0.0       +1.4                 0     14,201 (54%)      Release 1.2 repairs
34     4         ECO          +11.6       0.0       +9.9                 8                       Release 1.2 repairs
34     4         signoff      +11.6       0.0       +9.9      0          32                      Release 1.2 repairs
35     4         synthesis                                                     13,055            Release 1.2 admission
35     4         CTS          +2.4        0.0       +9.6      0                14,424 (55%)      Release 1.2 admission
35     4         GR           +20.4       0.0       +10.0     0                14,436 (55%)      Release 1.2 admission
35     4         DR           +15.6       0.0       -4.7                 0     14,436 (55%)      Release 1.2 admission
35     4         ECO          -83.6       -0.1      +9.9                 0     14,447 (55%)      Release 1.2 admission
35     4         ECO VT       +15.6       0.0       +9.9                 0     14,447 (55%)      Release 1.2 admission
35     4         signoff      +15.6       0.0       +9.9      0          0     14,447 (55%)      Release 1.2 admission
36     4         synthesis                                                     12,887            Release 1.2 clock and mapping
36     4         placement    +5.4        0.0       -12.0                      13,852 (53%)      Release 1.2 clock and mapping
37     4         CTS          +5.6        0.0       +4.1                       14,239 (55%)      Release 1.2 exact clock
37     4         GR           +20.3       0.0       +10.0     0                14,253 (55%)      Release 1.2 exact clock
38     4         CTS          +0.9        0.0       +9.9                       14,208 (54%)      Release 1.2 exact clock
38     4         GR           +20.6       0.0       +9.9      0                14,220 (55%)      Release 1.2 exact clock
38     4         route                                                     0     14,220 (55%)      Release 1.2 exact clock
=====  ========  ===========  ==========  ========  ========  =========  ====  ================  =================
