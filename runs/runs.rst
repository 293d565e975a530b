Runs
====

One row per run that decided something, newest last. Figures are at SS with
the func constraints; "-" means the stage was not reached.

============ ============== ================ ========== ============== ====== ======== ===== =============== =================================
Run          Commit         Stage reached    WNS (ps)   TNS (ps)       Hold   Overflow DRC   Cell area (um2) Record
============ ============== ================ ========== ============== ====== ======== ===== =============== =================================
synthesis-1  c709335        synthesis        -344 est.  -              -      -        -     49,172          First synthesis
placement-1  c709335 (1)    floorplan        -          -              -      -        -     -               Trial placements
placement-2  c709335 (2)    detailed place   -310.4     -692,378       -      -        -     22,301          Trial placements
placement-3  c709335        detailed place   -288.7     -646,713       -      -        -     22,306          Trial placements
synthesis-2  3645e32 (3)    synthesis        -119 est.  -              -      -        -     24,868          Heap and slot retiming
placement-4  cc47ee8 (3)(4) detailed place   -57.2      -6,365         -      5        -     -               Two-pipeline floorplan
placement-5  cc47ee8 (3)(4) detailed place   -57.6      -14,824        -      6        -     -               Two-pipeline floorplan
placement-6  cc47ee8 (3)(5) detailed place   -          -              -      -        -     -               Two-pipeline floorplan
placement-7  cc47ee8 (3)    detailed place   -51.9      -9,413         -      0        -     11,416          Two-pipeline floorplan
synthesis-3  3645e32        synthesis        +6 est.    -              -      -        -     25,824          Heap and slot retiming
placement-8  cc47ee8        detailed place   +19.8      0              -      -        -     12,253          Heap and slot retiming
backend-1    d982489 (6)    final, views     +11.0      0              +11.6  0        0     -               Clock tree, routing and hand-off views
backend-2    d982489        final, GDS       +32.2      0              +9.7   0        0     13,072          First full sign-off
signoff-1    d982489        sign-off         +39.6      0              -47.8  0        58    13,072          First full sign-off
backend-3    bd33e43 (7)    final            +16.7      0              +11.5  0        0     -               First full sign-off
outline-1    513e148 (8)    final, GDS       +20.5      0              +12.7  0        0     12,965          Outline at RTL freeze
outline-2    513e148 (8)    final, GDS       +23.1      0              +11.4  0        0     12,933          Outline at RTL freeze
backend-4    513e148        final, GDS       +28.0      0              +11.2  0        0     12,898          Outline at RTL freeze
signoff-2    513e148        sign-off         +34.0      0              +3.3   0        0     12,898          Second full sign-off
synthesis-4  3ca8f53        synthesis        -48 est.   -              -      -        -     25,829          Hold register
placement-9  3ca8f53        detailed place   +8.4       0              -      -        -     -               Hold register
backend-5    3ca8f53        final, GDS       +30.8      0              +11.6  0        0     13,205          Hold register
signoff-3    3ca8f53        sign-off (9)     +38.1      0              -1.3   0        0     13,205          Hold register
backend-6    3ca8f53 (10)   final, GDS       +24.1      0              +16.4  0        0     -               Hold register
backend-7    7441836        final, GDS       +23.7      0              +11.7  0        0     -               Hold register
backend-8    12f9559        final, GDS       +23.7      0              +11.7  0        0     13,029          Hold register
signoff-4    12f9559        sign-off (11)    +33.3      0              +10.9  0        0     13,029          Hold register
signoff-5    20cef16        sign-off (12)    +33.3      0              +10.9  0        0     13,029          Hold register
trial-1      13447da (13)   final, GDS       +35.6      0              +10.5  0        0     15,781          Parking and ranks
synthesis-5  02604e7        synthesis        -36 est.   -              -      -        -     27,641          Parking and ranks
backend-9    02604e7        detailed route   -          -              -      0        46    -               Parking and ranks
placement-10 13ece1c        detailed place   -167.2     -28,289        -      -        -     -               Parking and ranks
backend-10   13ece1c        final, GDS       +14.5      0              +11.1  0        0     15,112          Parking and ranks
signoff-6    13ece1c        sign-off (12)    +21.2      0              +11.7  0        0     15,112          Parking and ranks
eco-14       6faca9f (14)   final, GDS       -13.6      -140.2         +8.8   -        0     -               Heap parity ECO
eco-16       91de0d4 (15)   final, GDS       -14.2      -              +8.8   -        0     -               Heap parity ECO
eco-17       b629c79 (16)   sign-off         +14.2      0              +7.8   -        0     15,301          Heap parity ECO
eco-19       dff5775        final, GDS       -117.1     -1,642.6       +8.8   -        0     -               Heap parity ECO
eco-21       a133edf        final, GDS       -15.6      -117.3         +8.7   -        0     -               Heap parity ECO
eco-23       c764230 (17)   final, GDS       +1.7       0              +8.8   -        0     -               Heap parity ECO
signoff-7    dfe5d05        sign-off (12)    +21.2      0              +11.7  0        0     15,112          Release 1.0
signoff-8    dfe5d05        sign-off (18)    +15.0      0              +7.7   -        0     15,302          Release 1.0
release-1    dfe5d05        sign-off (19)    +21.2      0              +11.7  0        0     15,112          Release 1.0
release-2    dfe5d05        sign-off (19)    +15.0      0              +7.7   -        0     15,302          Release 1.0
base-1       7f3957a        final, GDS       +14.5      0              +11.1  0        0     15,112          Area recovery
recovery-1   7f3957a (20)   final, GDS       -5.1       -12.9          +11.3  0        0     15,090          Area recovery
recovery-2   7ff5e4e        final, GDS       +21.5      0              +12.2  0        0     14,800          Area recovery
recovery-3   37826a0 (21)   final, GDS       +26.8      0              +11.8  0        0     14,501          Area recovery
recovery-4   11b9bc2 (21)   final, GDS       +22.0      0              +11.5  0        0     14,830          Area recovery
recovery-5   df78a4f        final, GDS       +30.9      0              +12.6  0        0     14,425          Area recovery
signoff-9    4cb3c54        sign-off (12)    +38.6      0              +12.0  0        0     14,425          Release 1.1
signoff-10   4cb3c54        sign-off (22)    +22.6      0              +12.0  -        0     14,611          Release 1.1
release-3    4cb3c54        sign-off (22)    +38.6      0              +12.0  0        0     14,425          Release 1.1
release-4    4cb3c54        sign-off (22)    +22.6      0              +12.0  -        0     14,611          Release 1.1
eco-24       4203884 (23)   final, GDS       +10.6      0              +12.6  -        0     -               ECO rerouted nets
eco-25       9bee4b5 (24)   sign-off         +17.4      0              +12.1  -        0     -               ECO rerouted nets
reset-1      bccda28 (25)   RTL simulation   -          -              -      -        -     -               Responses at a core reset
backend-11   701f96f (26)   final, GDS       +27.1      0              +11.7  0        0     14,384          Release 1.2
eco-27       cac61ee        detailed route   -          -              -      -        1     -               Release 1.2
eco-28       b4bdab1        final, GDS       -0.4       -0.4           +12.9  -        0     -               Release 1.2
eco-29       ecd9de7 (27)   sign-off         +16.1      0              +12.8  -        0     -               Release 1.2
eco-30       367b5b7 (27)   sign-off         +17.2      0              +12.8  -        0     -               Release 1.2
eco-31       e8fd401 (27)   sign-off         +26.1      0              +12.8  -        0     -               Release 1.2
signoff-11   e8fd401 (28)   sign-off         +38.0      0              +12.8  0        0     14,384          Release 1.2
signoff-12   e8fd401 (28)   sign-off         +26.1      0              +12.8  -        0     14,574          Release 1.2
release-5    e8fd401 (28)   sign-off         +38.0      0              +12.8  0        0     14,384          Release 1.2
release-6    e8fd401 (28)   sign-off         +26.1      0              +12.8  -        0     14,574          Release 1.2
ci-5         15c6b4c (29)   make ci          -          -              -      -        -     -               Release 1.2
spef-1       e8fd401 (30)   timing report    +27.11     -              +11.69 -        -     -               Release 1.2
slice-syn-1  d4535d8        synthesis        -46 est.   -              -      -        -     13,535          Slice first synthesis
slice-pl-1   d4535d8 (31)   detailed place   -86.3      -24,523        -      -        -     7,055           Slice trial placement
slice-pl-2   d4535d8        detailed place   -46.9      -5,138         -      -        -     7,027           Slice trial placement
slice-be-1   d4535d8        final, GDS       -66.6      -10,897        +9.6   0        0     7,188           Slice first full pass
slice-pl-3   fc8b4d0        detailed place   -43.0      -2,854         -      -        -     7,028           Slice first full pass
slice-be-2   fc8b4d0        final, GDS       -52.4      -3,395         +13.5  0        0     7,490           Slice first full pass
x4-syn-1     df3fd11 (32)   synthesis        +3 est.    -              -      -        -     198             Four-pipeline top synthesis
x4-syn-2     0d82d12 (33)   synthesis        0 est.     -              -      -        -     198             Four-pipeline top synthesis
x4-be-1      23cb2b5 (34)   detailed route   -          -              -      -        -     -               Four-pipeline top placement
x4-pl-1      ecbfdfe (35)   detailed place   +137.6     0              -      0        -     -               Four-pipeline top placement
x4-be-2      ecbfdfe (35)   detailed route   -          -              -      0        0     -               Four-pipeline top placement
x4-pl-2      ecbfdfe (36)   detailed place   -274.2     -1,614         -      -        -     -               Four-pipeline top placement
x4-pl-3      e4721e3 (36)   detailed place   +8.3       0              -      0        -     347             Four-pipeline top placement
x4-be-3      e4721e3 (37)   final            -114.2     -4,801         +9.8   0        0     -               Four-pipeline top placement
x4-be-4      addc568 (38)   final            +33.6      0              +2.7   0        0     -               Four-pipeline top placement
x4-pl-4      0d82d12 (33)   detailed place   +7.2       0              -      0        -     349             Four-pipeline top placement
x4-be-5      11612c8 (33)   final, GDS       +51.7      0              +14.9  0        0     407             Four-pipeline top placement
slice-so-1   e29419b (39)   sign-off         -53.5      -3,681         +13.6  -        -     7,490           Slice first full pass
slice-so-2   e29419b (39)   sign-off         -53.5      -3,681         +13.6  0        0     7,490           Slice first full pass
slice-syn-2  68dcc52        synthesis        +2 est.    -              -      -        -     13,618          Slice port budgets
slice-pl-4   68dcc52 (43)   detailed place   -3.6       -3.6           -      -        -     -               Slice port budgets
slice-be-3   68dcc52 (43)   final, GDS       +0.4       0              +13.9  0        0     7,267           Slice port budgets
slice-so-3   68dcc52 (44)   sign-off         +1.3       -              +13.8  -        -     7,267           Slice port budgets
slice-pl-5   68dcc52        detailed place   +14.0      0              -      -        -     7,021           Slice port budgets
slice-be-4   68dcc52        final, GDS       +15.1      0              +13.9  0        0     7,261           Slice port budgets
slice-so-4   68dcc52 (44)   sign-off         +16.5      0              +13.5  0        0     7,261           Slice port budgets
slice-so-5   68dcc52 (44)   sign-off         +16.5      0              +13.5  0        0     7,261           Slice port budgets
x4-be-6      e6f7cef (40)   final            -39.2      -793           +12.2  -        0     -               Four-pipeline top sign-off
x4-be-7      c998732 (41)   final, GDS       +35.0      0              +14.9  0        0     394             Four-pipeline top sign-off
x4-so-1      f3403dc (42)   sign-off         +33.7      0              +13.1  -        -     394             Four-pipeline top sign-off
flat-1       6b4882b (45)   flat timing      -19.7      -              +13.5  -        -     -               Flat timing of the derivative
flat-2       f2dd4da (46)   flat timing      +6.5       -              +13.9  -        -     -               Flat timing of the derivative
x4-so-2      a7e6384 (47)   sign-off         +33.7      0              +13.1  0        11675 394             Four-pipeline top sign-off
x4-so-3      50401ec (48)   sign-off         +33.7      0              +13.1  0        11675 394             Four-pipeline top sign-off
ci-6         f2dd4da (49)   make ci          -          -              -      -        -     -               Four-pipeline top sign-off
ci-7         50401ec (50)   make ci          -          -              -      -        -     -               Four-pipeline top sign-off
backend-12   431bcba (51)   final, GDS       +14.3      0              +12.2  0        0     -               Admission registers
place-a      fdc2531 (52)   detailed place   -226.1     -30,960        -      -        -     -               Admission registers
place-b      fdc2531 (52)   detailed place   -74.1      -897           -      -        -     -               Admission registers
place-c      fdc2531 (52)   detailed place   -74.5      -11,742        -      -        -     -               Admission registers
backend-13   fdc2531        global route     -9.8       -121           -      fail     -     -               Admission registers
backend-14   3fd720c        final, GDS       +14.2      0              +13.4  0        0     14,636          Admission registers
signoff-13   3fd720c (53)   sign-off         +25.9      0              +12.6  0        0     14,636          Admission registers
eco-32       3fd720c (54)   final, GDS       -27.1      -500           +10.3  0        -     -               Admission registers
eco-33       14a2ff0 (54)   final, GDS       -17.6      -91            +10.3  0        -     -               Admission registers
eco-34       14a2ff0 (54)   final, GDS       -2.1       -3             +10.3  0        -     -               Admission registers
eco-35       14a2ff0 (54)   final, GDS       -11.4      -29            +10.3  0        -     -               Admission registers
eco-36       14a2ff0 (54)   final, GDS       -44.2      -105           +10.1  0        -     -               Admission registers
eco-37       14a2ff0        final, GDS       -2.1       -3             +10.3  0        0     -               Admission registers
signoff-14   14a2ff0 (53)   sign-off         +6.8       0              +9.4   0        0     -               Admission registers
slice-be-5   15e7004 (55)   final, GDS       +20.0      0              +12.6  0        0     -               Admission registers
x4-be-8      15e7004 (55)   final, GDS       +70.3      0              +14.8  0        0     -               Admission registers
mutants-1    68f4955 (56)   sign-off subset  -          -              -      -        -     -               Admission registers
ci-8         a6df79c (57)   make ci          -          -              -      -        -     -               Admission registers
============ ============== ================ ========== ============== ====== ======== ===== =============== =================================

(1) With the pipeline fences, before they were taken out of the floorplan
stage. (2) With the 346 x 230.58 um box, before it was enlarged. (3) The RTL
before the retiming of 3645e32, at two pipelines. (4) Before the corner rows
were cut (placement-4 also before the port fences held). (5) With fences for
whole pipelines, which stopped detailed placement. Overflow in placement-4 to
placement-7 is from a global-route trial on the placed database.

The estimate of synthesis-1 is the synthesis tool's own layout estimate.
(6) On placement-7, before the retimed RTL. Backend rows give setup at SS and
hold at FF from the router's own timing of the extracted layout; signoff-1
gives sign-off's figures (hold there is shift mode's, func hold at FF is
+9.1 ps) and its DRC column counts the routing check's markers (the DRC deck
found none). (7) On a trial floorplan of 270.5 x 180.4 um from the outline
work that followed, not on the 288 x 192 um box. (8) Before the notch
obstructions were drawn inside the notch and before the stronger macro grid.
(9) Logic, layout, decks and timing groups only; its hold figure is shift
mode's at FF. (10) With a 25 ps shift hold margin in the clock-tree stage,
not committed.
(11) Failed only on the pending row of the goal that it met, which was then
removed.
(12) ``make signoff`` from a clean checkout: the whole flow to GDS, sign-off
with ``--record`` and the own scripts.
(13) The merged parking and rank RTL before the level-3 ranks moved into the
level-3 word (373327c), built in the project folder.
(14) The heap parity ECO on backend-10's routed database, figures from the
stage's own timing; sign-off's slack subset read -1.3 ps of setup at SS and
-1.9 ps of hold at FF (record Heap parity ECO).
(15) Stage figures; sign-off's subsets read -2.9 ps of setup at SS and
+7.8 ps of hold at FF, with frozen and electrical passing.
(16) Sign-off's full run: setup at SS and hold at FF are its figures, and it
failed the clock-pin slew alone (118.5 ps at TT). (17) Stage figures;
sign-off's frozen, electrical, slack and clocks checks passed on it (setup
+15.0 ps at SS, hold +7.7 ps at FF, clock-pin slew 54.0 ps at TT).
(18) The ECO's part of ``make signoff`` in the clean clone of signoff-7: the
ECO stage on that clone's routed block, sign-off with ``--record`` and the
ECO's own scripts; its figures equal those of eco-23's sign-off subset. (19) ``signoff run --release`` in
the same clone on the same layouts, compared with the records of signoff-7
and signoff-8.
(20) Global placement with ``-keep_resize_below_overflow 0`` on the release
RTL, not committed; placed setup +5.9 ps. (21) At 7 threads; recovery-3 came
out the same at 8. recovery-4's commit 11b9bc2 is the scan reorder on
recovery-2's commit and is not on main, where the same change is 27478ad;
recovery-5 holds A2 to A4, and signoff-9 rebuilt its layout exactly (the
same final summary). (22) ``make signoff`` in a clean clone of the release
commit, and ``signoff run --release`` in the same clone, compared with the
records of signoff-9 and signoff-10 (run record Release 1.1).
(23) Release 1.1's ECO rebuilt in a copy of its build folder, with the
router's fault nets listed: the same final DEF as signoff-10, figures from
the stage's own timing. (24) Sign-off's frozen, goals, routing, drc, slack
and electrical checks: setup at SS and hold at FF are its figures (the
stage's own +9.7 and +12.6 ps); goals failed only on the four figures that
the subset does not make.
(25) A probe bench of every access, message and strobe against each reset,
in both alignments, on the release 1.1 slave and on the new one, in
Verilator; not kept in the repository. (26) Sign-off's timing subset on the
same layout read +38.0 ps of setup at SS and +12.8 ps of hold at FF.
(27) Sign-off's slack, electrical, frozen and goals checks on the ECO's
layout; setup at SS and hold at FF are its figures (the stage's own +4.1,
+10.1 and +14.1 ps). (28) ``make signoff`` in a clean clone of the
release commit, and ``signoff run --release`` in the same clone, compared
with the records of signoff-11 and signoff-12 (run record Release 1.2).
(29) A clean-clone trial of ``.ci/run`` with an empty ``HOME``, after the
first submission's CI had stopped on a full disk: exit status 0 in 51 min.
(30) The block's final database of signoff-11's clone in a router session
with both corners, the SPEF read once and read once for each corner, with
equal results; the flow's own timing, not sign-off's.
(31) The slice with the inner-edge pins from x = 21 um, before they were
centred on the logic that they feed; not committed. Slice rows give the
flow's own timing at SS and hold at FF, the cell area of the standard cells
alone from placement on, and the synthesis row's area with the 12 macros.
(32) The top's own logic with the slice as a black box, before the slice had
a timing model; the estimate is the synthesis tool's layout estimate, and
the area is the top's own cells. (33) On the slice's views of slice-be-2.
(34) On x4-pl-1's flow before ecbfdfe, whose upper copies stood 6 nm off the
M4 tracks, with the clock-tree and scan-reorder settings of cbf5114: the
router found no access point on 93 slice pins. (35) On the slice's
floorplan abstract, without a timing model, so only the top's own paths
were timed. (36) On the slice's views of slice-be-1. (37) On x4-pl-3, with
the block's clock-tree settings. (38) x4-pl-4 without the clock root
buffers and with tree buffers at most 80 um apart; two slew misses at the
clock root.
(39) Sign-off on slice-be-2's layout: slice-so-1 the subset ``--only
slack,electrical``, slice-so-2 the whole run. Setup at SS and hold at FF
are sign-off's figures, and slice-so-2's DRC column counts the deck's
judged markers.
(40) On the slice's views of slice-be-4, with the top's M6 straps every
2.16 um and tree buffers at most 60 um apart; its global-route overflow and
cell area were overwritten before they were read. (41) As x4-be-6 with tree
buffers at most 40 um apart.
(42) Sign-off on x4-be-7 with slice-be-4's views, before the GDS merge
and constraint fixes of the same record; setup at SS and hold at FF are
from sign-off's func reports, and the run had not ended when it was
recorded, so its DRC is not given.
(43) Without the setting that keeps the port buffers, so placement's repair
took out those of ``delta_v[1]``, ``delta_v[2]`` and ``delta_v[4]``.
(44) Sign-off on slice-be-3's layout (slice-so-3, the subset ``--only
slack,electrical``, failed on the port buffers) and on slice-be-4's
(slice-so-4 the whole run, slice-so-5 the recorded one). Setup at SS and
hold at FF are sign-off's figures.
(45) The top's x4-be-5 with the slice's slice-be-2, timed flat; hold at FF.
(46) The top's x4-be-7 with the slice's slice-be-4, timed flat; hold at FF.
(47) Sign-off on x4-be-7 with slice-be-4's views, recorded; the DRC column counts the M4 width markers on the SRAMs' via arrays that the deck judges only at the top (listed).
(48) As x4-so-2, with the levels check reading the slice's recorded run; SIGNOFF OPEN on pending rows.
(49) Clean-clone trial of .ci/run with an empty HOME: the block and the derivative's function parts passed on f2dd4da in 46 minutes; the layout part stopped on the top's early run and hand-off check, and passed after commits d05fc44 and 6438264 were pulled into the clone.
(50) Clean-clone trial of .ci/run with an empty HOME: all three parts passed, 41 min 41 s, about 13 GB more disk.
(51) The admission-register mend with the flow unchanged; placed -273.5 ps with the two pipelines' flow states swapped.
(52) Trial placements in a build folder of their own, on the way to fdc2531: both flow states fenced (a), their registers voting for their pipeline (b), shared logic out of the AXI slave's fence (c).
(53) Recorded sign-off runs; setup at SS and hold at FF are sign-off's figures. signoff-14 is SIGNOFF OPEN on the ECO's two listed goals.
(54) ECO stage trials on backend-14: the flow before the mend's ECO changes (32), isolation reach (33), threshold pass at 15 ps (34, kept) and 30 ps (35), threshold repair on the final wires (36). Final-report figures of the single-session report.
(55) The derivative's levels laid out again on the mended RTL, in a build folder of their own; the top on slice-be-5's views. Final-report figures of the two-session report.
(56) ``signoff run signoff/ecs.toml --only mutants`` with the admission cases on every pipeline: 30 of 30 and 20 of 20 caught.
(57) Clean-clone trial of .ci/run with an empty HOME: all three parts passed, 1 h 5 min beside other runs on the machine; the block's and the ECO's final DEF files equal those of backend-14 and eco-37 byte for byte. Later commits change the bench (every pipeline) and documents.
