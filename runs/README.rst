.. ------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ------------------------------------------------------------------

=========
Run Table
=========

Every run that decided something is listed below, with the commit it ran
on and the record that explains it. Timing is setup at SS with 5% OCV and
27 ps uncertainty, and hold at FF, in ps. Area is the placed cell area
without taps. A dash means the stage did not produce the figure.

====  =======  =====  ===========  ========  =======  ======  ========  ======  ==========  ==================
Run   Commit   Level  Stage        WNS       TNS      Hold    Overflow  DRC     Area (um2)  Record
====  =======  =====  ===========  ========  =======  ======  ========  ======  ==========  ==================
T1    8c1773c  lane   synthesis    --        --       --      --        --      3,114       taps_trial.rst
P1    --       lane   placement    -115.3    -10,883  -20.0   --        --      --          lane_place.rst
P2    0b5b9f2  lane   placement    -28.3     -128.1   -19.9   --        --      --          lane_place.rst
P3    848787f  lane   placement    -17.1     -46.3    -19.6   --        --      3,478       lane_place.rst
P4    --       top    placement    -52.7     -2,615   +3.4    --        --      15,323      top_place.rst
P5    848787f  top    placement    -131.9    -5,791   +3.4    --        --      15,316      top_place.rst
P6    422114c  top    placement    -87.1     -2,120   +3.4    --        --      --          top_place.rst
P7    8c1773c  top    placement    +6.9      0        +3.4    --        --      15,518      top_place.rst
L1    --       lane   sign-off     +27.3     0        +2.3    0         0       3,694       lane_full_pass.rst
L2    --       lane   sign-off     +22.1     0        +2.0    0         0       3,689       lane_full_pass.rst
L3    3ef1710  lane   sign-off     +22.1     0        +2.0    0         0       3,689       lane_full_pass.rst
K1    2c8b452  top    global rte   -48.5     -48.5    +6.6    129,328   --      --          top_back_end.rst
K2    2c8b452  top    global rte   +11.7     0        --      60,592    --      --          top_congestion.rst
K3    b9a5c20  top    global rte   +37.3     0        --      0         --      --          top_floorplan.rst
L4    b9a5c20  lane   sign-off     +22.1     0        +2.0    0         0       3,689       lane_full_pass.rst
K4    c4dcf4f  top    sign-off     -345.5    -58,730  -316    0         3       15,978      top_full_pass.rst
K5    ab0c64f  top    sign-off     -345.5    -58,730  -316    0         3       15,978      top_full_pass.rst
L5    cd1a6f1  lane   sign-off     +22.1     0        +2.0    0         0       3,689       lane_full_pass.rst
K6a   --       top    global rte   -262.5    -24,897  -1.1    0         --      16,058      top_k6.rst
K6    1d27950  top    detail rte   +4.3      0        +10.0   0         949     16,099      top_k6.rst
K6c   --       top    detail rte   -10.0     -16.2    +10.0   0         --      16,097      top_k6.rst
K7    183948d  top    sign-off     -152.5    -36,579  -68.7   0         1       16,005      top_k7.rst
L6    183948d  lane   sign-off     +22.1     0        +2.0    0         0       3,689       top_k7.rst
K7r   183948d  top    sign-off     -145.9    -34,060  -61.3   0         1       --          top_k7.rst
K8    68d4245  top    sign-off     -154.5    -48,810  -12.8   0         2       16,076      top_k8.rst
K9    b282181  top    global rte   -37.8     -308     +10.0   0         --      16,163      top_k8.rst
K10   abce67e  top    sign-off     -198.5    -36,042  -5.4    0         0       16,174      top_k10.rst
K11   9a785a2  top    global rte   -181.7    -10,665  +9.9    0         --      16,286      top_k8.rst
L7    0358520  lane   sign-off     +22.1     0        +2.0    0         0       3,689       top_k12.rst
K12   0358520  top    sign-off     -169.5    -53,452  -7.0    0         0       16,171      top_k12.rst
K13   80dc6c3  top    global rte   -115.0    -2,994   +7.1    0         --      16,232      top_k13.rst
K13b  --       top    global rte   --        --       --      20        --      --          top_k13.rst
K14   --       top    global rte   -2,115.6  --       --      0         --      16,823      top_k13.rst
K12e  --       top    swap repair  -46.8     -1,890   -7.0    0         --      --          top_k15.rst
L8    be86e3c  lane   sign-off     +22.1     0        +2.0    0         0       3,689       top_k15.rst
K15   22004cc  top    sign-off     -35.9     -344     -9.1    0         0       16,237      top_k15.rst
K15b  eef11ae  top    sign-off     -35.6     -376     -9.1    0         0       16,237      top_k15.rst
K15c  --       top    eco route    --        --       --      --        7       --          top_eco.rst
K15d  --       top    eco route    --        --       --      --        121     --          top_eco.rst
K15e  --       top    eco route    -70.2     -422     -4.4    --        4       --          top_eco.rst
K16   --       top    global rte   -45.1     -147     +7.9    0         --      16,239      top_k15.rst
L9    170a977  lane   sign-off     +13.5     0        -0.9    0         0       3,680       top_k17.rst
L13   170a977  lane   sign-off     +27.8     0        +3.3    0         0       3,690       top_k17.rst
K17   --       top    global rte   --        --       --      --        --      16,408      top_k17.rst
K18   --       top    global rte   --        --       --      --        --      16,408      top_k17.rst
K19   --       top    global rte   --        --       --      43,872    --      16,408      top_k17.rst
K20   --       top    global rte   --        --       --      26,684    --      16,408      top_k17.rst
K21   --       top    global rte   --        --       --      14,574    --      16,408      top_k17.rst
K22   --       top    global rte   --        --       --      14,870    --      16,329      top_k17.rst
K23   25bd667  top    global rte   --        --       --      12,114    --      --          top_k23.rst
K24   a3349d1  top    global rte   --        --       --      4,129     --      --          top_k23.rst
K25   d81b236  top    global rte   -239.2    -26,944  -88.3   969       --      16,449      top_k23.rst
K26a  --       top    global rte   -11.9     -18      --      0         --      --          top_k26.rst
K26b  --       top    global rte   -28.8     -89      --      0         --      --          top_k26.rst
K26c  --       top    global rte   -102.9    -3,165   --      19        --      --          top_k26.rst
K26d  --       top    global rte   -267.3    -22,110  --      960       --      --          top_k26.rst
K26e  --       top    global rte   -201.5    -18,700  --      829       --      --          top_k26.rst
K26f  --       top    global rte   -213.2    -18,636  --      270       --      --          top_k26.rst
K26   53788df  top    detail rte   -138.3    -1,312   -13.0   --        2,581   16,732      top_k26.rst
K27   --       top    global rte   -232.4    -25,092  -76.6   --        --      --          top_k26.rst
K28   --       top    global rte   -270.3    -19,515  -19.7   --        --      16,866      top_k28.rst
K29   --       top    global rte   -393.9    -42,405  -51.0   --        --      16,960      top_k28.rst
K30   --       top    global rte   +2.1      0        +5.1    --        --      16,732      top_k28.rst
K31   --       top    global rte   -11.6     -21      +5.3    --        --      16,802      top_k28.rst
K32   --       top    global rte   -21.7     -489     +4.6    --        --      16,673      top_k28.rst
K33   --       top    global rte   -4.5      -5       +5.8    --        --      16,810      top_k28.rst
K34   --       top    global rte   --        --       --      --        --      --          top_k28.rst
K35   f44832f  top    detail rte   -4.5      -5       +5.8    --        17,119  16,810      top_k28.rst
K36   --       top    global rte   +0.1      0        +7.0    --        --      16,755      top_k28.rst
K37   --       top    global rte   -3.3      -4       +4.4    --        --      16,818      top_k28.rst
K38   --       top    global rte   --        --       --      --        --      --          top_k28.rst
K38b  --       top    detail rte   -21.2     -526     -3.7    --        42,088  16,712      top_k28.rst
K39   --       top    global rte   -281.4    -48,343  -126.2  --        --      16,755      top_k28.rst
K40   --       top    detail rte   -293.5    -57,042  -125.6  --        8,392   16,755      top_k40.rst
K41   --       top    global rte   --        --       --      --        --      --          top_k40.rst
K41b  --       top    global rte   -190.0    -14,843  -11.5   --        --      17,102      top_k40.rst
K42   --       top    global rte   -245.6    -59,080  -39.7   270       13,816  16,743      top_k40.rst
K43   --       top    global rte   -11.2     -11      -5.0    270       22,973  16,743      top_k40.rst
K44   --       top    placement    --        --       --      --        --      --          top_k40.rst
K45   --       top    global rte   --        --       --      5,440     --      --          top_k40.rst
K46   b251d94  top    global rte   -3.4      -3       +7.5    0         14,829  16,408      top_k46.rst
K47   --       top    global rte   -22.8     -222     +7.1    0         35      16,408      top_k46.rst
K48   --       top    detail rte   --        --       --      --        18      16,408      top_k46.rst
K49   c2533b8  top    detail rte   --        --       --      --        18      16,408      top_k49.rst
B1    8c1773c  top    testbench    --        --       --      --        --      --          function.rst
C1    848787f  top    coverage     --        --       --      --        --      --          function.rst
M1    848787f  top    mutants      --        --       --      --        --      --          function.rst
M2    8c1773c  top    mutants      --        --       --      --        --      --          function.rst
M3    9048b40  top    mutants      --        --       --      --        --      --          function.rst
X1    42d4d19  top    xcheck       --        --       --      --        --      --          function.rst
M4    7721f4d  top    mutants      --        --       --      --        --      --          function.rst
X2    7721f4d  top    xcheck       --        --       --      --        --      --          function.rst
B2    54082e4  top    testbench    --        --       --      --        --      --          function.rst
C2    54082e4  top    coverage     --        --       --      --        --      --          function.rst
M5    54082e4  top    mutants      --        --       --      --        --      --          function.rst
====  =======  =====  ===========  ========  =======  ======  ========  ======  ==========  ==================

P1, P4, L1 and L2 ran on RTL, flow scripts or settings that were not yet
committed; their records say what changed before the next run. L3 ended in
SIGNOFF PASS for the lane. K1 was stopped in global routing, so its WNS is
from the repair stage and its overflow from the first routing pass. K2 ran
floorplan trials in a scratch copy of the flow; its row gives the best
variant's placed setup and first-pass overflow. K3 ran more trials the same
way; its row gives the adopted variant's placed setup and its overflow after
nine rounds of rerouting. L4 rebuilt the lane from a clean checkout. K4 is the first routed top: its
timing is the sign-off's (setup at SS in func, hold in shift), its DRC
figure the router's last markers, and its area the cells and macros
without fill. K5 ran the sign-off again on K4's database with the crossing
and unread-input entries, and recorded its figures in runs/signoff.csv.
K7 is the first top routed with the grid's single V6 cuts. Its timing is
the sign-off's (setup at SS in func, hold at FF in func), its DRC figure
the router's last marker, and its area the cells and macros without fill
as reported before the global route's repair rounds. Its sign-off recorded its figures in
runs/signoff.csv. L6 and K7r are ``make signoff`` on a clean clone of
the same commit: the lane signed off again, and the top's row gives the
sign-off's slack, run apart from the make's own sign-off, whose last check
was still running at the time of the record. K8 rebuilt the top from the grid
with the merged pads and the plain trunk rule. Its timing is the
sign-off's, its DRC figure the router's last markers, and its area the
cells and macros after the global route's repair. K9, K10 and K11 started
from K8's placement with the fixes listed in the K8 record; their rows are
the routed estimate after the global route's repair, except K10's. K9 was
stopped in detailed routing, since K10 carries its changes, and so was
K11, whose settings made the estimate worse and were reverted. K10 routed
with no marker; its timing is the sign-off's and its area as K8's.
L5 ran the lane's sign-off again on the L3 database after the top's RTL
changes, which the lane's testbench reaches, and ended in SIGNOFF PASS.
L7 and K12 are one ``make signoff`` on a clean clone of commit 0358520,
the lane ending in SIGNOFF PASS and the top in SIGNOFF FAIL; the top's
timing is the sign-off's. K13b took run K13's placement with a
double-spacing rule on the trunk nets through global routing, which ended
with 20 overflows, so it has no timing. K13's row is its routed estimate
after the global route's repair; its detailed route was stopped in its
60th round with one M3 spacing marker left, and K15 ran the same RTL. K14 ran the flow with a wire
model scaled to the extraction in a scratch copy and was stopped after the
first repair round of its global route; its WNS is the routed estimate
then, and its area the cells and macros after the repair stage.
K12e ran the threshold-swap repair stage on K12's routed database in a
scratch copy; its timing is the stage's own extraction. L8 and K15 are one
``make signoff`` on a clean clone that moved from commit be86e3c to
22004cc during the run, as its record tells; the lane ended in SIGNOFF
PASS, and the top's timing is the sign-off's after the swap stage, its DRC
figure the router's last markers, and its area the cells and macros after
the global route's repair. K15b took K15's routed database in a copy of its clone, moved to commit
eef11ae, through the fixed swap stage, the finish, the views, the own
checks and a sign-off with ``--record``, which wrote runs/signoff.csv.
K16 took K13's placement through a global
route that routes every net again after each repair round, in a scratch
copy at four threads; its row is the routed estimate at the end.
L9 and L13 hardened the lane at the outline of the targets from the
flow of commit 170a977 in the main build; L13 ended in SIGNOFF PASS and
was recorded. K17 to K22 took the top on that outline to its global route
in scratch copies at four or six threads with L9's lane. None finished its
global route: their overflow is that of two congestion rounds on the same
placement with each run's layer reserve, from a separate session, and
their area the cells and macros after the shift-hold stage.
K23 to K25 ran in the main build at eight threads, K23 and K25 from
synthesis and K24's figure from a copy at four threads. K23 and K24 were
stopped in their first global route, and their overflow is that of two
congestion rounds on their placement, from a separate session. K25's row
is its first global route of 30 rounds before repair, with 235 congested
cells and the router's overflow summed over the layers.
K26a to K26f are single global routes of 30 rounds on K25's databases,
in separate build folders with the probe scripts of that record, which are
not committed; K26a to K26c route the placement with ideal clocks and the
nets of more than 200 pins left out. K26 ran K25's databases through the
global-route stages in the main build at eight threads; its row is the
stage's estimate after repair and the full route, whose overflow the
stage does not print (233 congested cells), and its DRC figure is the
router's markers when its detailed route was stopped after 14 iterations. K27 repeated K26's global-route
stages in a separate folder with the upper clock nets on M4 to M7 (48
congested cells).
K28 to K34 and K36 to K39 repeated K26's repair stage from its first route in separate
build folders at four threads, with the flow copies of that record, which
are not committed; K29 and K31 read their timing with fitted layer values
of an uncommitted script, and K34, K38 and K39 stopped on GRT-0183 (K39 in its second round, whose figures are those after its full route). K35 is the committed
stage of K33 in the main build at eight threads. K28 and K29 ended their
second full route with 45 and 49 congested cells; K30 to K35 route only
the changed nets, and the router's report then holds only those nets, so
they have no overflow figure. The DRC figures of K35 and K38b are the
router's markers when their detailed routes were stopped, after eight and
three iterations.
K40 is K26's repair stage with a full route after repair, from a working
copy of the stage in the main build at eight threads; its row is the
extraction of its detailed route, stopped after nine iterations with the
router's markers shown. K41 to K45 ran in separate folders at four to
eight threads with flow copies that are not committed. K41 stopped on
GRT-0183; K41b is its second repair round in a session of its own. K42
and K43 have the upper clock nets on M4 to M7, with the overflow of their
first route; their DRC figure is the router's markers after the fifth
iteration of a detailed route stopped there. K44 was stopped in its
clock tree stage once its routability-driven placement had come out as
before, and K45's first route stopped on the congestion limit.
K46 is the committed flow of commit b251d94 from synthesis in the main
build at eight threads, with the two-beat read bus; its overflow is that
of its first route, and its DRC figure the router's markers after the
sixth iteration of its detailed route, stopped there. K47 is K46's first
route through the repair stage with a full route after repair (the stage
as committed in 1ff295b) in a separate folder at six threads, and K48 its
detailed route with a spacing rule on the trunk nets at eight threads; their
DRC figures are the router's markers when the session's end stopped
them. K49 is the committed detailed route stage of commit c2533b8 (K48's
route with the trunk rule) in the main build at 12 threads on K47's
global route; its DRC figure is the router's markers when this table
was last updated.
K15c to K15e ran the sizing repair stage (6_4) on K15b's routed database
in a separate folder at four threads; their DRC figure is the router's
markers when the route ended or was stopped, and K15e's timing is not
valid, since 215 nets of its result had no wire.
K6a is K6's first global route with an earlier version of its script (see
its record). K6's timing and area are from the routed estimate after the
repair rounds, and its DRC figure is the router's markers when it was
stopped after 14 rounds, so it has no sign-off. K6c repeated K6's global
and detailed route in a scratch copy with the clock nets on M4 to M7, and
was stopped after the router's first pass (65,438 markers), so its DRC
column is empty.
