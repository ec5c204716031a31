=====================================================================
Runs
=====================================================================

1 Table of runs
===============

Each run that decided something is listed below, with the stage it
reached. Slack is at the slow corner with 5% OCV and the locked
uncertainty. Hold counts the endpoints that miss. Overflow is the global
router's, in tracks. DRC is the router's own count. Area is the
standard-cell area of that level (the top's without the lanes) in um2.
The levels top12 and lane12 are the 12-channel derivative and its own
lane hardening tracking_lane_pm12.

=====  =====================================  ======  ==============  ========  ========  =========  ========  =====  =========
No.    Run                                    Level   Stage           WNS (ns)  TNS (ns)  Hold       Overflow  DRC    Area
=====  =====================================  ======  ==============  ========  ========  =========  ========  =====  =========
1      First synthesis, 21:43                 lane    synthesis       n/a       n/a       n/a        n/a       n/a    646,497
2      Narrowed CORDICs, 22:20                lane    synthesis       n/a       n/a       n/a        n/a       n/a    536,715
3      Lane trial                             lane    placement       +0.50     0         0          n/a       n/a    n/a
4      Lane trial                             lane    detailed route  +0.67     0         0          0         0      n/a
5      Top floorplan trial 1                  top     placement       -1.64     -5.5      n/a        n/a       n/a    n/a
6      Top floorplan trial 2                  top     global route    -0.04     -0.04     n/a        10,282    n/a    n/a
7      Top floorplan trial 3                  top     global route    +0.28     0         n/a        179       n/a    n/a
8      Top floorplan trial 5                  top     global route    +0.38     0         n/a        3,324     n/a    723,024
9      Top floorplan trial 6, gaps 37.80 um   top     global route    +0.56     0         n/a        171       n/a    n/a
10     Top floorplan at 62%                   top     global route    +0.06     0         n/a        1,310     n/a    n/a
11     Clean clone at 90e539c                 lane    detailed route  +0.44     0         0          0         0      n/a
12     Clean clone at 90e539c                 top     detailed route  +0.37     0         0          15        0      n/a
13     Outline A at 62%                       top     detailed route  +0.16     0         0          5,447     0      n/a
14     Outline B at 60.8%                     top     detailed route  -0.01     n/a       6          4,141     0      n/a
15     Outline D at 62%, read-net fix         top     detailed route  -0.20     n/a       0          7,466     0      n/a
16     Sign-off at ca858f7                    lane    sign-off        +0.345    0         0          12        0      649,472
17     Sign-off at ca858f7                    top     sign-off        +0.105    0         0          20        0      861,706
18     Both levels at 62% again               top     global route    -1.28     n/a       n/a        5,620     n/a    n/a
19     Outline attempt 1, lanes at 70%        top     detailed route  +0.28     0         0          57        0      n/a
20     Outline attempt 2, east pin plan       top     detailed route  +0.36     0         0          42        0      n/a
21     Sign-off, clean checkout of 092ca81    lane    sign-off        +0.402    0         0          0         0      648,913
22     Sign-off, clean checkout of 092ca81    top     sign-off        +0.181    0         0          24        0      862,896
23     Release run of 1.0                     lane    sign-off        +0.402    0         0          0         0      648,913
24     Release run of 1.0                     top     sign-off        +0.181    0         0          24        0      862,896
25     Port buffers at their pins             lane    sign-off slack  +0.489    0         0          n/a       0      n/a
26     Port buffers at their pins             top     detailed route  +0.17     0         0          n/a       0      n/a
27     Flat timing, netlists with diodes      both    flat timing     +0.069    0         5          n/a       n/a    n/a
28     Fast-corner power, release layout      lane    power, IR drop  n/a       n/a       n/a        n/a       n/a    648,913
29     Fast-corner power, lanes not counted   top     power, IR drop  n/a       n/a       n/a        n/a       n/a    862,896
30     Fast-corner power with the lane's DRC  lane    power, IR, DRC  n/a       n/a       n/a        n/a       n/a    648,913
31     Fast-corner power, lanes counted       top     power, IR drop  n/a       n/a       n/a        n/a       n/a    862,896
32     Spare cells, partial sign-off          lane    sign-off        +0.370    0         0          1         0      658,264
33     Spare cells, partial sign-off          top     sign-off        +0.200    0         0          55        0      878,777
34     Metal-only ECO rehearsal               top     detailed route  +0.283    0         0          n/a       0      n/a
35     Lane fill, rule check                  lane    fill            n/a       n/a       n/a        n/a       n/a    n/a
36     Top fill, rule check                   top     fill            n/a       n/a       n/a        n/a       n/a    n/a
37     Timing with fill drawn as ground       both    fill            n/a       n/a       n/a        n/a       n/a    n/a
38     Sign-off record at 1c04324             lane    sign-off        +0.538    0         0          n/a       0      n/a
39     Sign-off record at 1c04324             top     sign-off        +0.159    0         0          n/a       0      n/a
40     Top on the 42% fill, record            top     sign-off        +0.159    0         0          n/a       0      877,841
41     Top with 0.5 ns setup margin           top     detailed route  +0.29     0         0          31        0      n/a
42     Release run of 1.1                     lane    sign-off        +0.538    0         0          n/a       0      658,977
43     Sign-off record at b78f740             top     sign-off        +0.224    0         0          n/a       0      872,637
44     Release run of 1.1                     top     sign-off        +0.224    0         0          n/a       0      872,637
45     Lane on the kit's Liberty 0.1.4        lane    detailed route  +0.41     0         0          n/a       0      n/a
46     Top on the kit's Liberty 0.1.4         top     detailed route  +0.25     0         0          n/a       0      n/a
47     Record of 1.2, clean checkout          lane    sign-off        +0.362    0         0          n/a       0      662,648
48     Density rules of 1.2                   lane    DRC             n/a       n/a       n/a        n/a       n/a    n/a
49     Record of 1.2, clean checkout          top     sign-off        +0.182    0         0          n/a       0      873,617
50     Extra rules of 1.2                     top     DRC             n/a       n/a       n/a        n/a       n/a    n/a
51     Density rules of 1.2                   top     DRC             n/a       n/a       n/a        n/a       n/a    n/a
52     Release run of 1.2                     lane    sign-off        +0.362    0         0          n/a       0      662,648
53     Release run of 1.2                     top     sign-off        +0.182    0         0          n/a       0      873,617
54     Derivative, plan's outline             top12   global route    n/a       n/a       n/a        10,691    n/a    n/a
55     Derivative, twiddle in R2, C1 42 rows  top12   detailed route  -0.066    -0.121    0          612       0      n/a
56     Derivative, collection in the spine    top12   detailed route  -0.039    -0.065    0          4,332     0      n/a
57     Derivative after the ECO stage         top12   ECO             +0.156    0         0          n/a       0      n/a
58     Lane run, clean checkout of 7bf8562    lane    sign-off        +0.362    0         0          n/a       0      662,648
59     Record of 2.0, clean checkout          top12   sign-off        +0.156    0         0          n/a       0      1,013,838
60     Density rules of 2.0                   top12   DRC             n/a       n/a       n/a        n/a       n/a    n/a
61     Release run of 2.0                     top12   sign-off        +0.156    0         0          n/a       0      1,013,838
62     Derivative's lane, repair margin 0.3   lane12  sign-off        +0.027    0         0          n/a       0      661,580
63     Derivative's lane, repair margin 0.5   lane12  sign-off        +0.502    0         0          n/a       0      676,270
64     3:2 derivative, pilot in the region    top12   placement       -11.677   -708.3    n/a        n/a       n/a    n/a
65     3:2 derivative, region over the row    top12   global route    -0.205    n/a       n/a        11,691    n/a    n/a
66     3:2 derivative, band of 16 rows        top12   ECO             +0.069    0         0          6,632     0      n/a
67     3:2 derivative, ECO setup margin 0.15  top12   ECO             +0.163    0         0          6,632     0      n/a
68     Lane record, clean checkout e6505be    lane    sign-off        +0.362    0         0          n/a       0      662,648
69     Top record, clean checkout e6505be     top     sign-off        +0.182    0         0          n/a       0      873,617
70     Release run of 2.1                     lane    sign-off        +0.362    0         0          n/a       0      662,648
71     Release run of 2.1                     top     sign-off        +0.182    0         0          n/a       0      873,617
72     Lane record, clean checkout 9744118    lane12  sign-off        +0.502    0         0          n/a       0      676,270
73     Record, clean checkout 9744118         top12   sign-off        +0.163    0         0          n/a       0      990,573
74     Release run of 2.1                     lane12  sign-off        +0.502    0         0          n/a       0      676,270
75     Release run of 2.1                     top12   sign-off        +0.163    0         0          n/a       0      990,573
76     Extra rules of 2.1                     top12   DRC             n/a       n/a       n/a        n/a       n/a    n/a
77     3.0 flow on 2.1's floorplan            top12   global route    n/a       n/a       n/a        6,117     n/a    n/a
78     Lanes at 75%, spine 586 um             top12   global route    n/a       n/a       n/a        458       n/a    n/a
79     R3 pair at the east edge               top12   global route    n/a       n/a       n/a        254       n/a    n/a
80     R1 banks three gaps apart, bank 3      top12   global route    n/a       n/a       n/a        100       n/a    n/a
81     Lane record, clean checkout 50eed13    lane    sign-off        +0.406    0         0          0         0      670,247
82     Lane record, clean checkout 50eed13    lane12  sign-off        +0.266    0         0          2         0      669,967
83     Top record 50eed13, killed for memory  top     sign-off        n/a       n/a       n/a        27        n/a    n/a
84     Top record 50eed13, killed for memory  top12   sign-off        n/a       n/a       n/a        137       n/a    n/a
85     Lane record, clean checkout ac28a0c    lane    sign-off        +0.406    0         0          0         0      670,247
86     Top record, clean checkout ac28a0c     top     sign-off        +0.242    0         0          27        0      902,029
87     Release run of 3.0                     lane    sign-off        +0.406    0         0          0         0      670,247
88     Release run of 3.0                     top     sign-off        +0.242    0         0          27        0      902,029
89     Lane record, clean checkout ac28a0c    lane12  sign-off        +0.266    0         0          2         0      669,967
90     Record, clean checkout ac28a0c         top12   sign-off        +0.367    0         0          268       0      1,025,230
91     Release run of 3.0                     lane12  sign-off        +0.266    0         0          2         0      669,967
92     Release run of 3.0                     top12   sign-off        +0.367    0         0          268       0      1,025,230
93     Extra rules of 3.0                     top     DRC             n/a       n/a       n/a        n/a       n/a    n/a
94     Extra rules of 3.0                     top12   DRC             n/a       n/a       n/a        n/a       n/a    n/a
95     Overflow trial L410                    lane12  global route    -0.15     n/a       n/a        0         n/a    n/a
96     Overflow trial Q5                      top     global route    -0.01     n/a       n/a        0         n/a    n/a
97     Overflow trial f9                      top12   global route    +0.25     n/a       n/a        0         n/a    n/a
98     Record of the 3.1 candidate 0350230    top12   sign-off        +0.255    0         0          0         0      1,018,996
99     Lane record, clean checkout 4660ba7    lane    sign-off        +0.575    0         0          0         0      683,314
100    Top record, clean checkout 4660ba7     top     sign-off        +0.123    0         0          98        0      903,272
101    Release run of 4.0                     lane    sign-off        +0.575    0         0          0         0      683,314
102    Release run of 4.0                     top     sign-off        +0.123    0         0          98        0      903,272
103    Lane record, clean checkout 4660ba7    lane12  sign-off        +0.267    0         0          1         0      670,773
104    Top record, clean checkout 4660ba7     top12   sign-off        +0.309    0         0          337       0      1,027,611
105    Release run of 4.0                     lane12  sign-off        +0.267    0         0          1         0      670,773
106    Release run of 4.0                     top12   sign-off        +0.309    0         0          337       0      1,027,611
=====  =====================================  ======  ==============  ========  ========  =========  ========  =====  =========

n/a marks a figure that the run did not give. Runs 1 to 44 read the
flow platform's copy of the standard-cell Liberty (revision 0.1.3) in
the flow and at sign-off; runs 45 on read the kit's revision 0.1.4.

2 Records
=========

The records below hold the failing paths or report lines, the diagnosis,
the fix and the figures before and after. They are named by title.

* First synthesis and the choice of LANES (runs 1 and 2)
* Top floorplan trials at placement (runs 5 to 10)
* Lane clock tree depth
* Register clock gates at the top
* Scan insertion at both levels
* Flat clock skew of the top
* First full sign-off of the routed top
* RTL freeze and outline (runs 13 to 15)
* Sign-off of both levels at RTL freeze (runs 16 and 17)
* Outline at 62% (runs 18 to 20)
* Sign-off at the 62% outline (runs 21 and 22)
* Release 1.0 (runs 23 and 24)
* Port buffers at their pins (runs 25 and 26)
* Netlists with antenna diodes (run 27)
* Supply current at the fast corner (runs 28 to 31)
* Spare cells and the metal-only ECO rehearsal (runs 32 to 34)
* Fill and density of both levels (runs 35 to 37, 40 and 41)
* Release 1.1 (runs 38 to 44)
* Release 1.2 (runs 45 to 53)
* 12-channel derivative floorplan (runs 54 to 57)
* Release 2.0 (runs 58 to 61)
* Release 2.1 (runs 62 to 76)
* Release 3.0 (runs 77 to 94)
* First global route without overflow (runs 95 to 98)
* Release 4.0 (runs 99 to 106)
