Runs
====

Every run that decided something, in order. Slacks are the worst over the slow and fast
corners as the flow's timer reads them at that stage (functional mode unless a sign-off
run is named). Area is the cell area with the macros.

============== ========== ============== ========= ========= ========= ========= ======= ============ =====================
Run            RTL        Stage reached  WNS (ps)  TNS (ns)  Hold (ps) Overflow  DRC     Area (um2)   Record
============== ========== ============== ========= ========= ========= ========= ======= ============ =====================
synth_first    snapshot   synthesis      +15 [1]_  0         n/a       n/a       n/a     42,142       synth_first.rst
fp_dev 0.65    5e8d72a    placement      -267.8    -174.5    n/a       n/a       n/a     39,432       fp_dev.rst
fp_dev 0.85    5e8d72a    placement      -196.2    -25.3     n/a       n/a       n/a     39,394       fp_dev.rst
fp_dev tree    5e8d72a    global route   -85.6     n/a       -38.5     17        n/a     n/a          fp_dev.rst
run2           702c8ef    detailed route +81.8     0         -19.8     3 [2]_    0       43,487       timing_rtl.rst
main           864b5ee    detailed route +109.2    0         -22.8     2 [2]_    0       43,708       timing_rtl.rst
main3          7f46323    GDS, sign-off  +103.1    0         -32.0     1 [2]_    0       43,775       signoff.rst
main4          10f8e12    GDS, sign-off  +100.3    0         -32.0     1 [2]_    0       43,787       signoff.rst
main7          b06281d    GDS, sign-off  +100.3    0         -32.0     1 [2]_    0       43,787       signoff.rst
rc1            a16f537    global route   -53.8     -3.85     -40.4     1         n/a     n/a          closure.rst
fz1            b06281d    global route   -40.7     n/a       -72.5     3         n/a     n/a          closure.rst
rc2            a16f537    GDS            +93.0     0         -2.6      3 [2]_    0       43,940       closure.rst
fz2            b06281d    global route   -102.1    -10.04    -42.5     4         n/a     n/a          closure.rst
rc3            a16f537    GDS            +72.0     0         -20.0     2 [2]_    0       43,687       closure.rst
main8          f6b597a    GDS, sign-off  +72.0     0         -20.0     2 [2]_    0       43,687       closure.rst, signoff.rst
r1             af9dd76    global route   -87.1     -9.21     -58.5     9         n/a     n/a          closure.rst
r2             af9dd76    global route   -111.0    n/a       -21.8     12        n/a     n/a          closure.rst
r3             af9dd76    global route   -3.5      -4.52     -40.8     11        n/a     n/a          closure.rst
r3b            dcdb22a    GDS            +58.3     0         -0.8      11 [2]_   0       n/a          closure.rst
main9          0623f60    GDS, sign-off  +82.0     0         -0.8      11 [2]_   0       44,029       closure.rst, signoff.rst
rel1           e428ba6    GDS, sign-off  +82.0     0         -0.8      11 [2]_   0       44,029       signoff.rst
eco1           24515f1    ECO, GDS       +82.0     0         -0.8      n/a       0       44,029       eco.rst
rel11a         90a5a84    ECO, sign-off  +82.0     0         -0.8      11 [2]_   0       44,029       eco.rst, signoff.rst
rel11          8c9c74b    ECO, sign-off  +82.0     0         -0.8      11 [2]_   0       44,029       eco.rst, signoff.rst
b0             53f2ecd    global route   -102.2    -1.88     +0.0      12        n/a     n/a          closure_mends.rst
t1             39f463a    GDS, slack     -1.9      n/a       +0.1      11 [2]_   0       n/a          closure_mends.rst
t2             1ef3ba9    global route   -108.3    n/a       +0.1      6         n/a     n/a          closure_mends.rst
t3             72cba4b    global route   -397.6    n/a       -70.7     2,710     n/a     n/a          closure_mends.rst
t4             7abf298    detailed route -30.5     n/a       n/a       5         0       n/a          closure_mends.rst
t5             6b0ab0b    GDS, slack     +4.2      0         +4.6      10 [2]_   0       n/a          closure_mends.rst
t5b            6b0ab0b    GDS, slack     n/a       n/a       n/a       10 [2]_   0       n/a          closure_mends.rst
t5c            6b0ab0b    GDS, slack     n/a       n/a       n/a       10 [2]_   0       n/a          closure_mends.rst
t7             c717663    GDS, slack     +4.2      0         n/a       10 [2]_   0       n/a          closure_mends.rst
t7b            c717663    GDS, slack     +4.2      0         n/a       10 [2]_   0       46,648       closure_mends.rst
t8             7fb5771    GDS, trigger   +4.2      0         n/a       10 [2]_   0       n/a          closure_mends.rst
rec13          c717663    GDS, sign-off  +4.2      0         n/a       10 [2]_   0       46,648       chain_step.rst
main12         a758f71    GDS, sign-off  +4.2      0         n/a       10 [2]_   0       46,648       signoff.rst
rec15          a758f71    GDS, sign-off  +4.2      0         n/a       10 [2]_   0       46,648       signoff.rst
rec17          a758f71    GDS, sign-off  +4.2      0         n/a       10 [2]_   0       46,648       signoff.rst
rel12          3988fae    GDS, sign-off  +4.2      0         n/a       10 [2]_   0       46,648       signoff.rst
============== ========== ============== ========= ========= ========= ========= ======= ============ =====================

.. [1] the synthesis estimate at NTRK = 32, ideal clocks
.. [2] overflowed gcells at global route; detailed routing then left no violation

The sign-off runs are recorded in *Sign-off runs*. In run main3 sign-off read hold at
-45 ps as the worst over all modes and corners (shift mode, scan paths), and +14 ps of
hold in functional mode. Its worst setup was first given here as +176 ps; the slack-only run
new_slack on an identical layout reads +77 ps over all paths, from the input port
``ch2_cmd_ready`` in capture at SS.

Run main4 is the layout of main3 with the hold stage after routing, which padded 123 scan
endpoints with delay cells; the stages before it repeated main3 exactly at eight threads
(the placed DEF was identical). Sign-off read setup at +76 ps and hold at +12.2 ps as the
worst over all modes and corners. The flow's timer reads hold 32 ps short at an SRAM's
enable pin in both runs, where sign-off reads every SRAM pin met.

Run hold_reading timed the layout of main4 in the router's timer on sign-off's fast-corner
parasitics, functional mode. With the timer's margins that the flow's hooks turn on, it
read -56.9 ps of hold at ``u_job_ctrl.g_table[2].u_tab_req.u_ram/addr_in[1]``. With those
margins off it read +39.9 ps there and +12.4 ps as the worst hold, against sign-off's +40.0
and +12.5 ps. The margins let coupling hasten early edges, which sign-off does not model,
so the flow's short hold readings at the SRAM pins are its own margin (*Tools*, section
Timer readings against sign-off).

Run main7 rebuilt the layout from an empty build folder on a new machine at commit
``b06281d`` and repeated main4 in every figure read. Its whole sign-off run gives SIGNOFF
PASS, with the four constraint audits judged for the first time on the routed block.

Runs r1 to r3 took the re-read and controller fixes to layout (*Closure of the read-credit
RTL*, section Re-read count and controller fixes). Run r3b is r3 routed with the overflow
limit raised; sign-off's slack check on it missed setup by 40.8 ps at four SRAM address
pins, each behind an HB4 that the hold stage had added. With the smallest delay cell
there, the hold stage of the same routed layout gave main9's layout (built first as
r4 from r3b's routed database, then from an empty build folder at ``0623f60``, with the
same DEF at every stage).


Run rel1 is release 1.0: ``make signoff`` and ``signoff run signoff/sorrento_ce.toml
--release`` from a clean checkout of ``e428ba6`` with an empty build folder. The layout
came out with main9's DEF, and the release run passed every check (*Sign-off runs*,
section rel1).

Run eco1 is the ECO of release 1.1 on rel1's routed database, copied into the build folder:
two OR gates added and four pins reconnected by ``make eco``, with the flow's timer reading
the same worst slacks before and after (+82.03 and -0.84 ps), and sign-off's frozen, slack,
routing and placement checks of ``signoff/sorrento_ce_eco.toml`` (*ECO of release 1.1*).
Run rel11a was the first release run of 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of ``90a5a84`` with an empty build folder, which rebuilt 1.0's layout
(the same floorplan picture as 1.0 and the same slack as rel1), applied the same ECO and ran
the sign-off command on the ECO's configuration. It failed the record check alone, on the
count of excepted endpoints that the ECO moved; run rec11 (``--only exceptions --record``
on rel11a's build) recorded the new count (*Sign-off runs*, section rel11a). Run rel11 is
release 1.1, the same from a clean checkout of ``8c9c74b`` (section rel11). The
area column is the cell area with the macros; the ECO's two gates add 0.2 um2, below its
rounding.

Runs b0 and t1 to t5 lay out the RTL again after release 1.1 (*Closure of the mended
RTL*). Their WNS is the flow's reading at global route for b0 to t3 and after detailed
routing for t4 and t5, and t1's and t5's layouts were judged by sign-off's slack and
electrical checks (``--only slack,electrical -j 4``): t1 read setup +51.2 ps and missed
output hold at ``scan_out[15]`` in shift mode by 39 ps, t5 read setup +50.0 ps and missed
hold at one synchronizer stage by 0.4 ps in shift and capture mode. The same commit as
t5 with eight threads gave t5's DEF byte for byte. Runs t5b and t5c repeated t5's hold
stage with two wider paddings, which sign-off's slack check read at -80.6 and -2.6 ps of
setup, and were not kept. Runs t7 and t7b have t5's routed database and a hold stage that times
extracted wires; t7b's last pass, timed as sign-off times, pads two register paths, and
sign-off's slack check read setup +48.5 ps and hold +9.4 ps at worst. Their hold column is
left empty, since the flow's timer then read all six scenes with the aim on, which is not
sign-off's reading (*Closure of the mended RTL*, section t7). Run t8 adds the finish stage's branch
for the clock controllers' ``scan_en`` loads to t7b's hold stage in a scratch folder, and
its trigger sequence passes. Run rec13 is sign-off's placement, slack, routing and power
checks on t7b's layout (stopped before its exceptions check ended), whose power check
failed on the bench's chain-step check (*Chain-step waits in the workload run*). Run main12
is ``make signoff SIGNOFF_FLAGS=--record`` on the same layout with the branch (*Sign-off
runs*, section main12). Runs rec15 (constraint audit) and rec17 (power and IR drop, with the bench's
mended chain-step check of ``fa5d3df``) judged main12's layout in its build folder and
recorded their figures (*Sign-off runs*, section rec15 and rec17). Run rel12 is release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of ``3988fae`` with an empty build folder, which rebuilt main12's layout byte for
byte and passed every project check and every sign-off check (*Sign-off runs*, section
rel12).

Runs spread0 and spread1 are bench runs, not layout runs: ``scripts/latency_spread.sh`` on the RTL of
release 1.2 measured the rate, the 2 MB job's length and the chain-step waits against a fixed
and a varying read latency and the START phase (*Throughput against the read latency*).
