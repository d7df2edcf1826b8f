# Erriapus-XBAR

Erriapus-XBAR is the four-port route-through crossbar of an eight-socket server node
controller. Ports 0 and 1 connect the two sockets of a board and ports 2 and 3 the two
ring neighbours. Each port is a link of 128-bit flits with a 16-bit CRC, one flit per
cycle in each direction, with go-back-N retry and credit flow control per virtual
channel. The receive halves sit on the west edge and the transmit halves on the east
edge, so every flit crosses the block once. The block is one flat level, `xbar`, in
ASAP7, built with OpenROAD-flow-scripts and our own Tcl hooks. Revision A (`xbar-a`)
runs at 820 MHz. Revision B (`xbar-b`, 850 MHz) is made from revision A's routed
database by timing ECO, and revision C (`xbar-c`, 880 MHz), a faster speed grade, from
revision B's in the same way.

<img src="runs/rx-check.png" width="300" alt="routed layout of xbar-a, run rx-check">

The design is described in [the specification](doc/specification.rst) and
[the interface document](doc/interface.rst), chip integration in
[the integration notes](doc/integration.rst), and the review findings are in
[the design review](doc/design_review.rst). Every run that decided something has a
record in [runs/](runs/runs.rst).

## Status

The block has three revisions, made from one RTL: A at 820 MHz, and B (850 MHz) and C
(880 MHz) by timing ECO rounds on the routed database of the revision before.

Release 1.5 (commit 0d9b60d, run [release-6](runs/release-6.rst)) is the signed-off
release: `make signoff` in a fresh clone of that commit, with the locked limits beside
it, an empty build folder and its own HOME, gave **SIGNOFF PASS** for `xbar-a`, `xbar-b`
and `xbar-c` with the lock compared and every goal met, `--release` passed for all
three, and the hand-off views of all three were read back. Its A and B have the final
layouts of release 1.4, and its C that of run [eco-c](runs/eco-c.rst). Setup at SS is met
by 10.3, 21.7 and 3.5 ps and hold at FF by 2.4, 2.4 and 4.2 ps, B's and C's rounds
touched 252 and 696 instances against 2,118 allowed for each, and power is 106.16,
108.28 and 110.37 mW. The run took 2 h 34 min at 8 threads.

Release 1.5 breaks one receive rule of the interface document: after a flit that fails
a receive check, the port still accepts, forwards and credits a good flit with the same
sequence number that follows one to three cycles later. The main checkout repairs
`rx_port`, and the bench checks 24 such cases, all of which fail on release 1.5's RTL
(run [rx-check](runs/rx-check.rst)). The RTL change needs a new layout, so all three
revisions were built again in the main checkout, with B's rounds now run by C's method.
Each gives **SIGNOFF PASS** there: setup at SS is met by 26.3, 20.9 and 1.5 ps and hold
at FF by 2.3, 4.0 and 3.9 ps, the rounds touched 237 (B) and 648 (C) instances, and power
is 106.11, 108.23 and 110.32 mW. Release 1.6, a clean checkout's build of the repair, has
not been made yet. Run rx-check used 7 threads, and the detailed router's result depends
on the thread count, so release 1.6 is to run `make signoff NUM_CORES=7` to repeat it.

The outline misses its aspect target in every release: the die is 1.390 times as tall as
it is wide, against 1.4 (section Open items).

### Releases

Releases are named by commit and by the clean run that built them. The repository has no
tags. Until release 1.2 the commit named was the one that added the release to this
table, with only documents changed since the build. From release 1.3 on the release
names the built commit itself, because the flow's files changed after it.

| Release | Commit | Built by | What changed |
|---|---|---|---|
| 1.0 | ac3cb38 | run [release-1](runs/release-1.rst), from commit 1e3dca4 | Revision A signed off. Revision B at SIGNOFF OPEN on power and static drop, under two pending rows that blamed the sign-off command |
| 1.1 | e5e2621 | run [release-2](runs/release-2.rst), from commit 7cd313d | Revision B gets a design description of its own with its clocks and includes its locked limits, so both revisions are signed off. The two rows and the own drop check are gone, and the hand-off views are read back in fresh tool sessions |
| 1.2 | e0351f5 | run [release-3](runs/release-3.rst), from commit b20de75 | The shift constraints time every register in a chip session on the views. The bench checks STATUS in every cycle of the start window, and the interface document is corrected on grants in those cycles. Clock tree figures |
| 1.3 | af390a8 | run [release-4](runs/release-4.rst), from commit af390a8 | Clock tree for its loads: gates sized and placed for their groups, leaf buffers only for groups over 30 fF, no dummy loads, the trunk spacing rule on M3 to M7 kept in the final databases. Revision B's rounds hold every clock wire as routed. Power within the locked goals, 106.49 mW (A) and 108.63 mW (B) |
| 1.4 | f1805d7 | run [release-5](runs/release-5.rst), from commit f1805d7 | Area within the locked goals, 7,666.4 um2 (A) and 7,668.6 um2 (B): hold repaired after global routing with margins by endpoint class and delay cells sized to the need, 2,215 hold buffers for 10,631; the SRAM clock one level up; 8 chains of 1,108 or 1,109 flops stitched by clock gate and ordered by arrival, with a lockup latch. Revision B's trunk stage after its rounds. Power 106.16 mW (A) and 108.28 mW (B) |
| 1.5 | 0d9b60d | run [release-6](runs/release-6.rst), from commit 0d9b60d | Revision C at 880 MHz, made from B's database by the timing ECO rounds: 696 instances touched, setup +3.5 ps at SS, 110.37 mW. One round script for B and C. A and B as in release 1.4 |

The pending rows of release 1.0 were wrong. The design description that revision B's
configuration named gave it revision A's clocks, and sign-off's power check takes the
period of `axi_clk` from there.

## Targets and results

Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5%
OCV and 35 ps setup and 8 ps hold uncertainty, from sign-off's own extraction. Slack
after global routing is the flow's own estimate. The figures are those of run
[rx-check](runs/rx-check.rst) of the main checkout, the receive-check repair laid out
again, with release 1.5's (run [release-6](runs/release-6.rst), the layout of release
1.4) in parentheses where they differ.

| Target | Limit | Revision A | Run |
|---|---|---|---|
| Throughput, permutation traffic | at least 4.0 flits per cycle | 4.00 | bench `test=workload` |
| Latency, west pin to east pin | at most 8 cycles | 6 | bench `test=latency` |
| Cells at synthesis | about 50,000 | 50,064 (49,843) | |
| Utilization at floorplan | 48% | 48.30% (own check; 48.18%) | |
| Aspect of the outline | 1.4 | 1.390 (die 152.712 x 212.220 um), missed: 0.0103 from 1.4 against the floorplan check's 0.01, listed in `signoff/pending` | |
| Setup slack after global routing | 0 | +25.4 ps (flow estimate on the platform's layer values, 25 ps margin; +28.6) | |
| Hold slack after global routing | 0 | +0.5 ps (flow estimate; margins by class of 5, 8 and 10 ps, removed after the repair; +2.6) | |
| Setup slack, `func` | 0 | +26.3 ps at SS, +325.2 at TT, +478.7 at FF (+10.3, +317.6, +476.3) | |
| Hold slack, `func` | 0 | +7.6 ps at SS, +7.3 at TT, +2.3 at FF (+10.8, +8.3, +2.4) | |
| Setup slack, `shift` | 0 | +4.67 ns at SS (+4.71), hold as in `func` | |
| Slew and capacitance | 320 ps, Liberty limits | no pin over (worst slew 283 ps) | |
| Clock-pin slew at TT | at most 60 ps | 50.5 ps (53.4) | |
| Port-register skew | 5% of the period | 46.9 ps at SS against 61.0 (30.7) | |
| Global routing overflow | none | none | |
| Routing violations | none | 0 from the router and 0 in sign-off's check of the layout | |
| Antennas | none | not applicable in every run: the kit's technology LEF and cell LEFs have no antenna rules, so sign-off's antenna check has nothing to judge, the flow's antenna repair after global routing finds 0 violations, and no diode is inserted | |
| DRC | no class beyond a stock block's | 0 (31,806 markers in rules that stock blocks break too) | |
| LVS | clean | 0 opens, 0 shorts, nothing missing from the GDS (the kit has no device deck) | |
| SLVT share | at most 25% of cells | 7.66% (own check; 6.42%) | |
| Static IR drop | at most 3% per rail | 1.94% VDD (13.6 mV), 1.87% VSS | |
| Power on the workload | at most 107.1 mW (goal of the locked limits) | 106.11 mW (106.16) | |
| Standard-cell area | at most 8,200 um2 (goal of the locked limits) | 7,691.2 um2 (7,666.4) | |
| Cells placed, utilization after repair | | 53,150, 49.8% (52,939) | |
| Repair stage on the routed database | | 11.3 min, 30 cells changed (5 hold buffers added), 24 nets rerouted (10 and 10) | |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | |
| Own checks (scan shift, four-state, Vt, utilization, port skew, trunk rule, floorplan) | pass, and reject their damaged inputs | all pass and reject their damaged inputs: scan shift through 8 chains in 2,234 shifts, SLVT 7.66%, utilization 48.30%, port skew 39.4 ps, 179 trunk nets with the rule; the floorplan check is open on the outline's aspect alone | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | |

Revision B against its own targets, from run rx-check (the rounds, the trunk stage and
sign-off on that run's revision A), with release 1.5's (run release-6, the layout of
release 1.4) in parentheses where they differ.

| Target | Limit | Revision B |
|---|---|---|
| Period | 1,176.4 ps | 1,176.4 ps |
| Setup slack, `func` | 0 | +20.9 ps at SS, +304.6 at TT, +454.3 at FF (+21.7, +315.9, +452.6) |
| Hold slack, `func` | 0 | +7.4 ps at SS, +7.2 at TT, +4.0 at FF (+10.2, +8.3, +2.4) |
| Setup slack, `shift` | 0 | +4.67 ns at SS (+4.71), hold as in `func` |
| Instances touched by the rounds | at most 2,118 (4% of release 1.4's 52,951; 4% of this A's 53,162 would be 2,126) | 237 by sign-off's count, all in round b1 (252) |
| Frozen macros, pins, outline, clock tree, placement | unchanged | unchanged (sign-off `frozen`, 11 of 11, clock tree 0 changes) |
| Clock wires | as in A | every one of 957 clock nets as in A (`make check-clock-wires`; 971) |
| Trunk spacing rule | on every trunk net, no other wire closer | 179 trunk nets with the rule and no wire closer (`make check-clock-rule`; 185) |
| Equivalence with the frozen RTL | proved | proved (sign-off `equiv`) |
| Routing, DRC, LVS | as for A | 0 violations, 0 judged markers, clean |
| Clock-pin slew at TT | at most 60 ps | 50.5 ps (53.4) |
| Port-register skew | 5% of the period | 47.0 ps at SS against 58.8 (30.6) |
| Static IR drop | at most 3% per rail | 1.98% VDD, 1.91% VSS |
| SLVT share | at most 25% of cells | 8.04% (own check, 4,276 of 53,177 cells; 6.86%) |
| Power on the workload | at most 109.3 mW (goal of the locked limits) | 108.23 mW at 850 MHz (108.28) |
| Standard-cell area | at most 8,220 um2 (goal of the locked limits) | 7,693.7 um2 (7,668.6) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (own checks: scan shift through 8 chains, Vt 8.04%, port skew, trunk rule, clock wires, each rejecting its damaged input) |

Revision C against its own targets, from run rx-check (the rounds on that run's revision
B, the trunk stage and sign-off), with release 1.5's (run release-6, the layout of run
eco-c) in parentheses where they differ. The limits are B's at C's period, and C's power
is reported, not bound.

| Target | Limit | Revision C |
|---|---|---|
| Period | 1,136.3 ps | 1,136.3 ps (880 MHz) |
| Setup slack, `func` | 0 | +1.5 ps, +273.1, +417.8 at SS, TT and FF (+3.5, +285.4, +431.0; B at 880 MHz before the rounds: -19.2 ps at SS) |
| Hold slack, `func` | 0 | +6.9 ps, +7.2, +3.9 at SS, TT and FF (+9.8, +10.0, +4.2) |
| Setup slack, `shift` | 0 | +4.67 ns at SS, +4.77 at TT, +4.82 at FF (+4.71, +4.80, +4.84) |
| Hold slack, `shift` | 0 | as in `func` |
| Instances touched | at most 2,118 (4% of release 1.5's B, 52,969; 4% of this B's 53,189 would be 2,127) | 648 by sign-off's count, all in round c1, 98 of them added (696) |
| Frozen macros, pins, outline, clock tree, placement | unchanged | unchanged (sign-off `frozen`, 11 of 11, clock tree 0 changes) |
| Clock wires | as in A | every one of 957 clock nets as in A (`make XBAR_REV=c check-clock-wires`; 971) |
| Trunk spacing rule | on every trunk net, no other wire closer | 179 trunk nets with the rule and no wire closer (`make XBAR_REV=c check-clock-rule`); the trunk stage routed 4 nets again (185, 1) |
| Equivalence with the frozen RTL | proved | proved (sign-off `equiv`) |
| Routing, DRC, LVS | as for A | 0 violations from the router and in sign-off's check of the layout, DRC deck and LVS passed |
| Clock-pin slew at TT | at most 60 ps | 50.5 ps (53.4) |
| Port-register skew | 5% of the period (56.8 ps) | 47.0 ps at SS (30.8) |
| Static IR drop | at most 3% per rail | 2.02% VDD (14.2 mV), 1.95% VSS |
| SLVT share | at most 25% of cells | 9.02% (own check, 4,804 of 53,275 cells; 7.87%) |
| Standard-cell area | at most 8,220 um2 (goal of the locked limits) | 7,701.9 um2 (7,678.5) |
| Power on the workload at 880 MHz | reported | 110.32 mW (110.37) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (own checks: scan shift through 8 chains, Vt 9.02%, port skew, trunk rule, clock wires, each rejecting its damaged input; views of A, B and C read back, and their damaged copies rejected) |

## Power

Sign-off measures power at TT on the workload run (`test=workload`, permutation traffic
at 4.0 flits per cycle) and adds the requirements' 3 mW per VC buffer macro and 6 mW per
retry macro. The macros' part is fixed by the workload, so the goals ask for 15% of the
rest. Release 1.2 is run release-3, and the new clock tree is run
[a-power-1](runs/a-power-1.rst) for revision A. Roles are from sign-off's instance table
(`scripts/power_split.py`, specification section Power). Revision B on the new tree is
run b-power-2. Release-4 repeated the databases of both runs bit for bit, and so their
figures.

| Figure (mW) | A, release 1.2 | A, new clock tree | B, release 1.2 | B, new clock tree |
|---|---|---|---|---|
| `power_mw` (goal: A 107.1, B 109.3) | 109.45 | **106.49** | 111.71 | **108.63** |
| `clock_power_mw` | 5.95 | 3.01 | 6.18 | 3.12 |
| `sequential_power_mw` | 4.16 | 4.20 | 4.32 | 4.35 |
| `combinational_power_mw` | 5.40 | 5.35 | 5.62 | 5.55 |
| `macro_power_mw` (with the 48 mW) | 93.93 | 93.93 | 95.59 | 95.60 |
| `leakage_power_mw` | 1.67 | 1.66 | 1.68 | 1.66 |
| `internal_power_mw` | 53.59 | 51.21 | 55.60 | 53.13 |
| `switching_power_mw` | 6.20 | 5.63 | 6.43 | 5.84 |
| clock tree buffers | 5.00 (1,965 cells) | 2.61 (491) | 5.19 | 2.71 |
| clock tree delay buffers and dummy loads | 0.73 (56 and 655) | 0.01 (2 and 0) | 0.75 | 0.01 |
| clock gates | 0.21 (476 ICGx1) | 0.38 (476, ICGx1 to ICGx5) | 0.22 | 0.39 |
| registers | 4.16 | 4.20 | 4.32 | 4.36 |
| logic | 4.14 | 4.14 | 4.31 | 4.30 |
| hold buffers | 0.94 (10,849) | 0.89 (10,631) | 0.98 | 0.92 |
| port buffers | 0.32 | 0.32 | 0.33 | 0.33 |
| leakage of SLVT and LVT cells | 0.04 and 0.08 | 0.04 and 0.07 | 0.05 and 0.08 | 0.04 and 0.07 |

The new tree saves 2.96 mW in A, 2.95 mW of it in the clock group, and 3.08 mW in B,
whose rounds also swapped fewer cells to SLVT (250 touched against 662). Registers draw
0.04 mW more, because their clock edges are slower (50.8 ps at TT against 32.3 ps), and
the hold repair needed 218 fewer buffers.

Release 1.4 (runs a-area-2 and b-area-1, repeated by release-5 and release-6) draws
106.16 mW in A and 108.28 mW in B. Revision C draws 110.37 mW at 880 MHz (run eco-c,
repeated by release-6): the part outside sign-off's fixed 48 mW for the macros grows
with the clock, as the plan estimated. In sign-off's split of A, combinational power
fell from 5.35 to 4.99 mW with the hold buffers, clock power stayed at 3.02 mW and
sequential power rose from 4.20 to 4.22 mW; in B the three are 5.18, 3.13 and 4.38 mW.
Run rx-check's layout draws 106.11, 108.23 and 110.32 mW in A, B and C.

## Area

Sign-off counts standard cells without fill, decap and taps (`cell_area_um2`), and the
locked limits hold revision A to 8,200 um2 and revision B to 8,220 um2. In release 1.3
hold buffers took 1,082 um2 of A's 8,540: the repair after the tree aimed 20 ps above the
hold limit on a placement estimate, put the largest delay cell (HB4xp67) on every miss,
and the chains stitched by location made most scan hops cross between clock groups. The
split and the plan that followed from it are in the specification, section Area; run
[area-split](runs/area-split.rst) has the tool's lines, [a-area](runs/a-area.rst) and
[b-area](runs/b-area.rst) the runs.

Hold is now repaired after global routing only, with a margin for each kind of endpoint
(5 ps at scan inputs, 8 ps at data inputs, 10 ps at macro inputs: the 99th percentile of
the error of an estimate on layer values fitted to extraction), and every delay cell is
then sized down to what its path needs. The flow itself estimates with the platform's
layer values: it never read the fitted ones (run [setup-corr](runs/setup-corr.rst)),
whose setup estimate is far too optimistic, and the platform's error at the 99th
percentile was 4.5, 10.7 and 12.0 ps on a-area-2. The repair stage on the extracted database
mends what is left with the margins that revision B needs. The SRAM clock buffers hang
one level higher, so the macros are clocked with their registers, and the chains are
stitched by clock gate and ordered by clock arrival.

| Figure | Release 1.3 (release-4) | Release 1.4 (a-area-2, b-area-1, release-5) |
|---|---|---|
| Revision A, `cell_area_um2` (goal 8,200) | 8,540.2 | **7,666.4** |
| Revision B, `cell_area_um2` (goal 8,220) | 8,541.4 | **7,668.6** |
| Revision A instances without fill, taps, decaps | 61,300 | 52,951 |
| Hold buffers in A | 10,631 (10,529 HB4, 102 BUFx2), 1,082.0 um2 | 2,215 (1,415 HB4, 161 HB3, 243 HB2, 396 HB1), 199.3 um2 |

Revision A by role (`make area-split`), um2:

| Role | Release 1.3 | a-area-2 |
|---|---|---|
| registers | 3,233.2 (8,870) | 3,233.2 (8,870) |
| logic, the lockup latch with it | 3,741.0 (37,315) | 3,741.7 (37,322) |
| hold buffers | 1,082.0 (10,631) | 199.3 (2,215) |
| repair buffers (slew, length, setup) | 202.6 (2,318) | 210.1 (2,380) |
| port buffers | 85.8 (1,175) | 86.3 (1,183) |
| clock tree buffers | 59.7 (503) | 60.1 (493) |
| clock gates | 136.0 (476) | 135.7 (476) |
| growth of cells upsized by the repairs (inside the roles) | 15.4 (597) | 14.8 (593) |

Hold buffers of revision A by the endpoint that needed them:

| Class | Release 1.3 | a-area-2 |
|---|---|---|
| scan hop inside one clock gate's group or leaf | 1,505, 153.4 um2 | 15, 0.9 um2 |
| scan hop between groups | 5,250, 534.3 um2 | 104, 8.1 um2 |
| macro data inputs | 2,281, 232.6 um2 | 995, 94.2 um2 |
| macro address and enable inputs | 290, 29.3 um2 | 112, 10.1 um2 |
| receive-port input registers | 1,022, 104.3 um2 | 788, 70.8 um2 |
| register file flops | 109, 11.1 um2 | 87, 6.7 um2 |
| other logic | 174, 17.1 um2 | 114, 8.5 um2 |

Scan chains: 8 chains in both. Release 1.3 had seven `clk` chains of 1,255 or 1,256
flops and one `axi_clk` chain of 78, so a pattern took 1,256 shifts. Now every chain
holds 1,108 or 1,109 flops, chain 7 passing from its 78 `axi_clk` flops to 1,031 `clk`
flops through a lockup latch, and a pattern takes 1,109 shifts. The scan links grew from
16.5 mm to 28.6 mm, because each gate's flops are stitched together and the groups are
ordered by arrival.

Hold estimate after global routing against sign-off's extraction, every endpoint,
estimate less extraction in ps (mean / 99th percentile / max). The platform's values are
the flow's. The fitted values (`make rc-fit`, fitted to release-4's database) are read
by the analyses only; a-area-2 checks them on another database.

| Estimate | Scan inputs | Data inputs | Macro inputs |
|---|---|---|---|
| global route, platform values, release-4 | +1.2 / +5.9 / +23.4 | +0.5 / +13.1 / +22.8 | +1.8 / +13.1 / +17.6 |
| global route, fitted values, release-4 | +1.0 / +4.9 / +19.5 | -2.1 / +8.1 / +16.0 | +0.1 / +10.4 / +13.7 |
| global route, platform values, a-area-2 | +0.9 / +4.5 / +24.3 | +0.3 / +10.7 / +19.7 | +1.1 / +12.0 / +19.4 |
| global route, fitted values, a-area-2 | +0.7 / +4.1 / +19.3 | -2.5 / +8.2 / +16.4 | 0.0 / +9.8 / +14.6 |

Setup estimate after global routing against extraction at SS, on the endpoints whose
extracted slack is below 100 ps, estimate less extraction in ps (mean / 99th percentile /
max), from run [setup-corr](runs/setup-corr.rst):

| Estimate | Release-4 (492 endpoints) | a-area-2 (474 endpoints) |
|---|---|---|
| global route, platform values (the flow's) | -8.1 / +14.7 / +16.5 | -1.8 / +24.5 / +27.2 |
| global route, fitted values | +8.1 / +25.1 / +26.7 | +15.5 / +40.4 / +41.3 |

The largest errors are at clock gates' enables, where the estimate clocks the gate late:
it treats the tree as plain M5 wire, and gives a branch of it 49.8 fF where the routed
net, with double spacing, has 36.1 fF.

## Clock trees

The clock tree is built once, in revision A's clock tree stage, and revision B keeps it
wire for wire. Every register group with an enable has a clock gate, and the gate drives
its group straight: it is sized for the group's load (ICGx1 to ICGx5) and placed at the
group's centroid. Only the 16 wide groups and groups over 30 fF (the 128-bit port
registers, the crossbar outputs and the free lists) get BUFx4 leaf buffers behind the
gate, and their gates hang one level higher in the tree. The tree builder then builds
one tree to the 474 gates of `clk` and one to the 1,122 ungated registers, with BUFx4
leaves, BUFx8 above and a BUFx12 root, and no dummy loads. The trunk nets carry double
spacing on M3 to M7 only. Each SRAM's clock pins hang on the net above the leaf of its
nearest ungated register, through a BUFx12 (VC buffer) or BUFx8 (retry buffer), so the
macro is clocked with its registers; until release 1.3 they hung on the leaf itself
through a BUFx4. A chain of BUFx4 at the `axi_clk` pin brings its registers to the mean
of `clk`. Figures are from sign-off at SS unless stated.

| Figure | Release 1.2 (release-3) | New tree, A (a-power-1) |
|---|---|---|
| Insertion delay (sign-off `clock_latency_ns`, mean of `axi_clk`) | 424.9 ps | 348.8 ps |
| Mean `clk` register arrival at SS, TT, FF | 371.5, 272.1, 216.0 ps | 330.0, 238.1, 187.3 ps |
| Skew (sign-off `clock_skew_ns`, spread of the `clk` flops) | 110.5 ps | 54.3 ps |
| Port-register skew against the mean | 51.9 ps | 31.1 ps |
| Worst clock-pin slew at TT (limit 60 ps) | 32.3 ps | 50.8 ps |
| Clock gates | 476 ICGx1 | 7, 212, 230, 23 and 4 of ICGx1 to ICGx5 |
| Tree buffers, delay buffers, dummy loads | 1,953, 56, 655 | 500, 2, 0 |
| Buffers added after the stage | 12 BUFx4 for `axi_clk`, 12 ahead of the SRAMs | 10 and 12 |
| Cells from the `clk` pin to a register | 7 to 11 and a gate, or 11 buffers | 5 and a gate (gated), 8 buffers (ungated) |
| Nets with the trunk spacing rule in the final database | none (taken off by the repair stage) | 186 |
| Clock power (sign-off `clock_power_mw`) | 5.95 mW | 3.01 mW |

In our own report of the final database with sign-off's SS parasitics (latest arrival),
the gates' clock pins are reached from 242.9 to 335.4 ps and a gate adds 32.2 to
51.4 ps, so the gated registers span 328.0 to 377.2 ps, those behind leaf buffers 330.0
to 378.9 ps and the ungated ones 317.0 to 363.2 ps. The SRAM clock pins came at 399.5 to
461.0 ps, one BUFx4 after their leaf (release 1.3).

## Open items

- The outline is 1.390 times as tall as it is wide, where the requirements ask for 1.4.
  The outline was derived with the core at 1.4 (1.401), and the 2.16 um margin on every
  side puts the die 0.0103 from 1.4, outside the floorplan check's 0.01. The miss is
  listed in `signoff/pending`, and `make check-floorplan` reports it as open. The outline
  was fixed at RTL freeze and stays, because a new one would move the block's slot in the
  chip.
- The detailed router's result depends on its thread count: round b1 at 6 threads left
  one net too close to a trunk, where the rounds at 8 threads leave three. The trunk stage
  gave the same database at 6 and 8 threads (runs b-power-3 and b-power-4). Release runs
  and the records' figures use 8 threads unless a record says otherwise; run rx-check
  used 7.
- The clock-pin slew at TT is 50.8 ps against the limit of 60 ps, because each gate now
  drives its flops directly. Groups over 30 fF get leaf buffers for that reason (design
  review, row P-1).
- The trunk spacing rule now covers M3 to M7, and the router reads its wires back with no
  marker (a-power-1). Why it reported the tree builder's own rule on M1 and M2 only when
  it read the wires back (eco-4) was not traced further.
- In revision B's rounds the clock wires are held by writing each wire anew as FIXED,
  which needs the offsets of its patches from the raw wire data, because the Tcl decoder
  does not give them. While a wire is fixed the router holds new wires beside it to the
  layer's spacing only, and in b-power-2 round b1 left three nets at 18 nm from a trunk
  on M3, half the rule. A stage after the rounds now routes such nets again beside
  blockages (run b-power-3). The trunk rule check does not read the router's patches.
- Vt and size recovery (specification, section Power recovery plan, item 2) was not
  made, because the clock tree alone met both goals, and logic downsizing for area was
  left out too, since the repairs upsized cells by only 15.4 um2 (section Area).
- The scan chains stitched by clock gate and ordered by arrival have 28 mm of links
  against 16.5 mm in release 1.3. The links are the flops' functional output nets, so
  that wire loads functional paths too. Our power estimate after global routing still
  fell by 0.3 mW with the hold buffers gone.
- The layer values fitted to extraction were never in force in the flow. From run a-area-1
  to release-5, `flow/config.mk` exported `SET_RC_TCL`, which the installed flow does
  not read, and the documents said that every stage read the fitted values; each stage's
  log shows the platform's file instead (run [setup-corr](runs/setup-corr.rst)). The
  export is gone and the file is `scripts/fitted_rc.tcl`, read by the analyses only.
  The hold margins by class (5, 8 and 10 ps) were set from the fitted values' error; the
  platform's, which the flow faces, is 4.5, 10.7 and 12.0 ps at the 99th percentile on
  a-area-2, and the repair stage on extraction mends the endpoints between (5 delay cells
  in a-area-2). Using the fitted values in the flow would need a setup margin of about
  41 ps.
- The setup margin of 25 ps covers the 99th percentile of the flow's setup error on
  a-area-2's endpoints under 100 ps (24.5 ps), not its worst: 4 of 474 endpoints, three
  of them clock-gate enables, lay up to 2.2 ps beyond it (run setup-corr). The estimate
  was 22.7 ps optimistic at a-area-2's worst extracted endpoint, and setup at SS fell from
  +17.3 ps in release 1.3 to +10.3 ps. Not done: a margin of its own for clock-gate
  enables, or clock nets estimated with wire values of their own.
- Runs of the same commit at the same thread count give `.odb` files that differ in
  their bytes from the global route stage on, while everything read from them compares
  equal and the final DEF is identical (release-5 against a-area-2). The difference is
  all in the pin access data that the detailed router's pin access step writes into
  the database: the same access points under other numbers. Hold repair during global
  routing swaps hold buffers between sizes, and the incremental pin access then numbers
  four new access pattern classes each of HB1xp67 and HB2xp67 in the order in which it
  visits them. In 5_1_grt.odb of the two runs this touches 36 bytes of the library
  section, the preferred access points of 545 hold buffers' pins and their pin access
  index, and the access point table. With every access point deleted and every pin
  access index reset in both copies, their 5_1_grt, 5_2_route and 6_final databases are
  byte for byte the same. Writing a database again does not change its bytes. Why the
  visiting order changes between runs was not proved: one version of the router's
  source orders the classes by memory address, a later one by key, and which of them
  the installed binary has was not checked.
- Revision C meets 880 MHz by only +1.5 ps at SS in run rx-check and +3.5 ps in release
  1.5. Round c1 aims 20 ps above zero, and in rx-check it estimated +20.8 ps where the
  extraction gave +1.5 ps, while round b1 of the same run estimated +21.3 ps and
  extracted at +20.9 ps. In run eco-c the estimate was 12.1 ps optimistic on average,
  27.3 ps at worst, on the endpoints that the changes reach. The changed nets'
  capacitance came within 10% of extraction; whether the rest is their resistance, the
  router's detours around swapped cells or repair's estimate of the nets it buffers was
  not traced.
- Release 1.5 has the receive-check fault that run rx-check repairs (section Status).
  Its revisions were built before the repair, and release 1.6 is to rebuild all three
  from a clean checkout of the repair.
- Each of revision C's rounds was judged by sign-off in the main checkout (`make
  XBAR_REV=c signoff-round-1`); `make signoff` judges only C's final database.
- The placed-design check in CI sees the chains as stitched after placement. Their order
  after the tree, by clock arrival, is checked by the scan shift simulation and sign-off's
  timing only.
- Two mutants survive (17 and 29 in run rx-check, 18 and 29 in earlier draws: the
  discard and count logic of output VCs 7 and 5 of port 0, which a socket output never
  uses). The bench record gives why no port can reach them.
  Mutant 95 of the control draw (`g_port[0].u_buffer.rst` stuck at 0 in
  `partner_clear` of port 0's receive side) was proved equivalent in revision C's
  sign-off and counted as a survivor in the CI run of commit 83c42ee (4 threads); why
  the outcome differs between the runs was not traced. The mutants check passed in both.
- The interface document does not say whether a restart clears REPLAYS, and the bench
  clears the counters by a write after every restart, so that is not checked. In the
  retry_limit run, the failures at the retry limit on an ack timeout are allowed up to
  1,200 cycles (port 1) and 400 cycles (port 2, TIMEOUT 150) to show FAILED, and their
  cycle against TIMEOUT is not checked.
- The bench reads STATUS in every cycle of the start exchange's window by repeating each
  case with the read one cycle later, and checks at most two UP reads before FAILED with
  the cause. The pins do not show in which cycle the flit that waits for the port is
  granted. An RTL monitor outside the bench showed it granted in the second UP cycle of a
  two-cycle window, which the interface document had ruled out, so the document was
  corrected ([bench record](runs/bench.rst), section bench-status). The bench checks
  that such a flit is dropped and never delivered, not the cycle of its grant.
- The link models leave out what the specification lists under "What the models leave
  out".
- The port-register skew check reads the sign-off limit "5% or 30 ps" as the larger of
  the two, as sign-off's clock check does.
- The macros have typical Liberty only, so their timing at SS and FF is an estimate with
  a 10% derate.
- `lock` is not applicable in a clone without the locked limits beside it. In the
  project's checkout `signoff run --only lock` compares them.
- Revision B's repair estimate is optimistic: round b1 of eco-b4 estimated +23.3 ps and
  its extraction gave -1.6 ps, and on the new tree round b1 estimated +20.5 ps and gave
  +13.8 ps. In run b-power-1 the long-wire buffers of two rounds that had no miss to
  mend cost 12.7 and 7.6 ps once routed, so that step runs only in a round that starts
  with a miss. Run eco-c found the cause of the optimism: the per-net estimate that
  release 1.5's B rounds use gives a changed net its pin loads but no wire, because the
  estimator has not estimated the block as a whole. From run rx-check on, B's and C's
  rounds estimate the block once, estimate every changed net again after legalization,
  and add no long-wire buffers; on rx-check's A the old settings had ended round b2 at
  -10.0 ps.
- In release 1.2 the detailed router rerouted part of `clknet_4_6__leaf_clk_regs` in
  revision B's round b1. The rounds now hold every clock wire, and `make
  check-clock-wires` finds every clock net of B as in A (run b-power-2), while on
  release-3's databases it finds that one net changed.
- The views' Liberty arcs hold the block's clock tree but not its 5% OCV derates, so the
  chip must add that margin (integration notes, section Views). The netlist with
  supplies (`xbar_pg.v`) is now read back too, linked against the cells' LEF views, and
  that read-back passed on release-4's views from the main checkout after the release. No
  chip-level tool has used the views.
- In revision B's rounds the detailed router starts with hundreds to thousands of
  violations around cells swapped to SLVT, whose pins and outlines are those of their
  LVT twins, and needs up to seven passes to clear them. Which rule it reports was not
  found. The global router also cannot read back some routed nets as trees (RSZ-0074).
  The rounds leave such nets out of the repair, and eco-b4 met none.

## Using it

The tools are those of the machine image: OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, and the `signoff`
command, which judges the design and which the project needs. `rumur` (Debian package)
runs the Murphi models.

| Command | What it does |
|---|---|
| `make ci` | the CI test: testbench through `signoff` (lock, design, bench, mutants, coverage), the flow through placement with its checks, and `signoff --early` on the placed database |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage; a stage runs again only when its inputs' content changes. `eco` is the repair stage on the routed database |
| `make signoff` | revision A to GDS with `signoff run` in full and the project's own checks, then revision B's ECO rounds on A's final database, its GDS, its sign-off and own checks, then revision C's the same way on B's (figures to `runs/signoff.csv`); all three in 2 h 34 min at 8 threads beside another run of 7, on a machine with 15 cores (release-6) |
| `make eco-b`, `make eco-c` | a revision's ECO rounds on the previous revision's final database (B on A's, C on B's), the trunk stage that routes again nets too close to a clock trunk, the final stage and GDS |
| `make XBAR_REV=c signoff-round-1` (2, 3) | sign-off's `slack` and `equiv` on one round's database, in `build/signoff_c1` |
| `make XBAR_REV=c eco-error` | each round's estimate against its own extraction, by endpoint, for setup at SS and hold at FF |
| `make views`, `make XBAR_REV=b views`, `make XBAR_REV=c views` | hand-off views of a revision in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode, each then read back in a fresh tool session (`make views-read`) |
| `make views-read-bad` | the read-back on a copy of the views with the slow Liberty view cut in half and one cell's VDD pin open in the netlist with supplies, which it must reject |
| `make timing-rev-b` | revision A's final database timed with the revision B constraints |
| `make XBAR_REV=b timing-rev-c` | revision B's final database timed with the revision C constraints at SS, TT and FF on sign-off's parasitics, with the ten worst paths cell by cell and the scan links of the registers that start critical paths |
| `make own-checks` | scan shift simulation, four-state simulation, Vt mix, utilization, port-register skew and the clock trunk spacing rule, each also on a damaged input that it must reject |
| `make check-floorplan` | the placed design and the flow's settings against the floorplan and scan targets, the outline's aspect among them, and a damaged copy that it must reject; a failed item listed in `signoff/pending` under `check_floorplan` leaves it open, not failed |
| `make XBAR_REV=b check-clock-wires` (or `c`) | every clock net's shapes in revision B's or C's final database against revision A's, also on a copy with one via removed that it must reject |
| `make model` | the Murphi models of the link protocol and the transmit pipeline |
| `make odb-compare FIRST=a.odb SECOND=b.odb` | two databases of the design compared byte for byte and again without the detailed router's pin access data; `make odb-compare-bad FIRST=a.odb` must find a copy with one cell moved |
| `make timing-placed`, `timing-cts`, `timing-grt` | slow-corner timing report of that stage |
| `make area-split` | revision A's final database split by role, and its hold buffers by the endpoint class that needed them, with the flow's estimates of hold slack against sign-off's extraction (after `make signoff-a`) |
| `make rc-fit` | per-layer wire resistance and capacitance fitted to the final database's routed segments, the source of `scripts/fitted_rc.tcl` (read by the analyses, not by the flow), and the clock wires' values over all layers |
| `make setup-corr` | every setup endpoint of revision A's final database at SS with sign-off's extraction and with the flow's global route estimate on the platform's and the fitted layer values, compared by endpoint kind (after `make signoff-a`); `make XBAR_REV=b CORR_REV=c setup-corr` does the same for B's database at C's clock |

The rounds' settings are one list for B and C (`ECO_SETTINGS` in the Makefile).
`flow/eco_round.tcl` still has the long-wire step (`ECO_LONG_WIRE` above 0) and the
estimate of changed nets without the block's estimate (`ECO_ESTIMATE_WIRES=0`), which
release 1.5's revision B used and the build no longer sets; they run at commit 0d9b60d,
whose Makefile passes them to B (`ECO_SETTINGS_b`).

`NUM_CORES` sets the thread count (default 8). Runs repeat exactly at a fixed count.
`.ci/run` calls `make ci`, which reads the configurations of revisions B and C, then runs
the testbench checks and the flow through placement side by side, so at most twice
`NUM_CORES` threads. In a fresh clone with an empty HOME and 4 threads it took 7.3
minutes at commit 632b2ed, beside revision C's sign-off at 7 threads, on the machine
of release-6; on the earlier machine it took 15 to 27 minutes (commits ec564eb to
83c42ee). The bench, mutants and coverage passed, the floorplan check reported its one
listed miss as open, the flow through placement passed its other checks, and `signoff
--early` on the placed database ended with SIGNOFF PARTIAL and no failure.
`lock` is not applicable in a clone without the locked limits beside it.
