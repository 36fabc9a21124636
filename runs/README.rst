===  ======  ==============  ======  ======  =======  ========  ===  ========  ======
Run  Record  Stage reached   WNS ps  TNS ps  Hold ps  Overflow  DRC  Cell um2  Cells
===  ======  ==============  ======  ======  =======  ========  ===  ========  ======
R1   r01     synthesis       n/a     n/a     n/a      n/a       n/a  10,701    82,344
R2   r02     placement       +4.0    0       +9.3     0.10      n/a  11,794    82,328
R3   r02     placement       +30.5   0       +9.6     0.10      n/a  11,889    82,969
R4   r02     placement       +16.4   0       +9.8     0.10      n/a  11,936    83,401
R5   r04     placement       -758.1  -758.5  +9.8     0.10      n/a  12,057    84,922
T3   r03     clock tree      -758.2  -758.8  +11.9    n/a       n/a  12,991    94,078
T4   r03     clock tree      -758.2  -758.8  +11.9    n/a       n/a  12,991    94,073
G1   r05     global route    n/a     n/a     n/a      0         n/a  12,991    94,078
G5   r05     detailed route  -43.1   -236.7  -13.6    0         0    13,008    94,278
R6   r04     placement       +18.8   0       +9.1     0.10      n/a  12,057    84,930
R7   r07     placement       +18.8   0       +9.1     0.10      n/a  12,057    84,930
T5   r07     clock tree      +4.5    0       +6.8     n/a       n/a  12,983    93,923
G7   r07     global route    -59.2   -569.4  +3.6     0         n/a  13,000    94,113
D7   r07     detailed route  n/a     n/a     n/a      0         0    13,000    94,113
F1   r07     final, no ECO   -37.1   -356.1  +3.9     0         0    13,000    94,113
R8   r09     placement       +19.5   0       +9.3     0.10      n/a  12,084    83,919
T6   r09     clock tree      -12.7   -28.0   +11.8    n/a       n/a  12,993    92,740
G8   r09     global route    -42.4   -363.7  -2.6     0         n/a  13,020    93,049
D8   r09     detailed route  -26.4   -263.3  -10.2    0         0    13,020    93,049
F2   r09     final, one ECO  -6.3    -32.2   +7.1     0         0    13,034    93,239
R9   r11     placement       +19.5   0       +9.3     0.10      n/a  12,084    83,919
T7   r11     clock tree      -12.4   -25.1   +10.6    n/a       n/a  12,966    92,359
G9   r11     global route    -30.1   -418.5  -13.5    0         n/a  13,022    93,088
D9   r11     detailed route  -52.8   -1,109  -20.9    0         0    13,022    93,088
E4   r11     ECO, no buffer  -33.1   -612.7  +10.0    0         0    n/a       n/a
F3   r11     final, ECO      +5.8    0       +10.0    0         0    13,045    93,369
R10  r13     placement       +19.5   0       +9.3     0.10      n/a  12,084    83,919
T8   r13     clock tree      -13.5   -20.5   +11.5    n/a       n/a  12,909    91,588
G10  r13     global route    -88.4   -6,045  -13.4    0         n/a  12,957    92,183
D10  r13     detailed route  -87.0   -4,950  -19.2    0         0    12,957    92,183
E6   r13     ECO, stopped    +7.5    0       -1.0     0         0    n/a       n/a
F4   r13     final, ECO E7   +7.6    0       +7.4     0         0    12,981    92,446
E8   r15     functional ECO  +7.6    0       +7.4     0         0    12,981    92,446
F5   r16     final, rebuilt  +7.6    0       +7.4     0         0    12,981    92,446
E9   r16     functional ECO  +7.6    0       +7.4     0         0    12,981    92,446
R11  r18     placement       +9.0    0       +9.7     0.10      n/a  12,057    83,628
T9   r18     clock tree      +1.7    0       +11.9    n/a       n/a  12,938    91,940
G11  r18     global route    -40.3   -531.3  +5.7     0         n/a  12,961    92,179
D11  r18     detailed route  -42.6   -456.8  -1.6     0         0    12,961    92,179
E10  r18     ECO, round 1    +10.2   0       -5.5     0         0    12,968    92,248
F6   r18     final, ECO E10  +10.2   0       +2.3     0         0    12,968    92,250
===  ======  ==============  ======  ======  =======  ========  ===  ========  ======

T3 and T4 were built on the R5 placement, whose one failing path (the reset
pin to reg_ack through the test-mode multiplexer) is a constraint fault that
R6 removed. Their clk_core paths were within 1 ps of meeting 941 ps. G5's
timing is from global route after repair; its detailed route reached 0
markers, but the stage stopped in fill before it wrote the database.

Power grid runs, own IR map at 1.25 times peak power, limit 18.9 mV a rail:

===  ======  ==========================================  ======  ======
Run  Record  Grid and database                           VDD mV  VSS mV
===  ======  ==========================================  ======  ======
P0   r06     first grid, T4 tree                         71.3    67.1
P2   r06     wide M9 beside the pads, M8 every 5 um, T4  33.3    38.7
P5   r06     P2 with denser M5, M6 and M7, T4            12.4    16.5
P6   r06     P5 grid in the flow, T5 tree                14.2    15.4
F1   r07     P5 grid, routed and extracted F1            14.3    15.3
F2   r09     P5 grid, routed and extracted F2            19.4    15.9
F3   r11     V5 grid, routed and extracted F3            12.4    12.7
F4   r13     V5 grid, routed and extracted F4            12.4    12.7
F6   r18     V5 grid, routed and extracted F6            12.3    11.7
P7   r06     M9 in 2 um fingers, T4                      21.9    21.0
P8   r06     P7 with M8 every 4 um and bars on M9, T4    20.6    18.9
V1   r10     F2's grid, SRAM halo 0.3 um, F2 tree        12.4    15.9
V2   r10     P8 with SRAM halo 0.3 um, F2 tree           15.5    18.8
V3   r10     V2 with checkerboard bumps, F2 tree         12.5    12.6
V4   r10     V3 in the flow, halo 0.5 um, F2 tree        12.5    12.7
V5   r10     V4 with 1 um halo on SRAM sides, F2 tree    12.5    12.8
===  ======  ==========================================  ======  ======

Clock tree trials on F2's placement, own clock tree check at SS on estimated
parasitics (record r10): F2's tree 322.0 ps insertion and 67.0 ps skew, with
140 ps of clock slew at the hold_hash registers once routed; H, the tree of
the flow since commit 2578ce5, 322.1 ps and 65.5 ps with at most 53 ps of
register clock slew.

Sign-off runs of release 1.1 on F4's database, each in a build folder that
held only F4's flow results (record r14): S1 with the command on six slots
after the hand-off views and own checks, S2 and S3 on ten slots as ``make
signoff`` now runs, and R1, ``signoff run --release`` on S3's build. The
functional ECO E8 on F4's database is release 1.2's (record r15). Record r16
holds S4, the first whole sign-off run of the ECO's configuration (on E8), and
release 1.2's clean-checkout build: F5 rebuilt F4 byte for byte, E9 rebuilt
E8 byte for byte, and its sign-off runs S5 (release 1.1, SIGNOFF PASS) and S6
(the ECO, SIGNOFF OPEN with equiv on its tool row) ran alone in turn. Record
r17 holds S7, the equiv check alone on the same build with the same command
version (the same point undecided), and N1, the ECO's synthesis rule on the
unpatched RTL, which repeated F5's synthesis line for line. Record r18 holds
release 1.3: F6, the whole flow on the repaired RTL with ECO 1's reset value,
and S8, its sign-off run from a clean checkout.

``runs/signoff.csv`` holds the main figures of the latest whole sign-off run
of each configuration, which later whole runs compare their figures with.
``make signoff SIGNOFF_ARGS=--record`` wrote the rows of ``markeb_txf`` in S8,
with release 1.3's figures, and those of ``markeb_txf_eco1`` in S6.
