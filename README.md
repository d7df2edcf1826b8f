# Erriapus-XBAR

Erriapus-XBAR is the four-port route-through crossbar of an eight-socket server node
controller. Ports 0 and 1 connect the two sockets of a board and ports 2 and 3 the two
ring neighbours. Each port is a link of 128-bit flits with a 16-bit CRC, one flit per
cycle in each direction, with go-back-N retry and credit flow control per virtual
channel. The receive halves sit on the west edge and the transmit halves on the east
edge, so every flit crosses the block once. The block is one flat level, `xbar`, in
ASAP7, built with OpenROAD-flow-scripts and our own Tcl hooks. Revision A (`xbar-a`)
runs at 820 MHz. Revision B (`xbar-b`, 850 MHz) is to be made from revision A's routed
database by timing ECO.

<img src="runs/route.png" width="300" alt="routed layout of xbar-a, run clean-a1">

The design is described in [the specification](doc/specification.rst) and
[the interface document](doc/interface.rst), and the review findings are in
[the design review](doc/design_review.rst). Every run that decided something has a
record in [runs/](runs/runs.rst).

## Status

Revision A is **not signed off**. The full `make signoff` from a clean checkout (run
clean-a1, commit 8eecf57) ended with **SIGNOFF FAIL** (17 checks pass). Setup, hold,
slew, capacitance, the clock checks, IR drop, power, equivalence, crossings and the floorplan checks all meet their
limits. What fails is the layout written after the repair stage: the stage wrote its
database after an extraction, which dropped the router's patches, so the GDS has DRC,
routing and LVS errors that the routed block did not have (see Open items). The
checks for slack, clocks and electrical fail only because their rows in that commit's
`signoff/pending` expected the misses of signoff-a1, and the bench, gate simulation,
mutants and coverage stay open on M-2, which that RTL still has. The flow ran to GDS
with no global routing overflow and no router violation, and the repair stage on the routed database cleared the last hold
and slew misses of the routed block.

That run was made on the RTL as frozen, before the start exchange got its session
numbers. The session change (commit f20e203) is the one RTL change after freeze: the
bench run `start_races` and three runs of the link model failed on a stale start after
a quick restart (M-2 in the design review), and with sessions every bench run, mutants
and coverage pass (bench-m2). On that RTL the flow has been run through global routing
only (run m2-grt). The physical design and its sign-off have not been rebuilt with it
yet, so the figures below for the routed block are those of the RTL before the change.
Revision B has not been started.

RTL freeze: the outline for the frozen netlist (49,619 cells) at 48% utilization and
aspect 1.4 is a core of 148.392 x 207.900 um (30,850.7 um2) inside a die of
152.712 x 212.220 um (32,408.5 um2), fixed in `flow/config.mk`. The session RTL
(49,965 cells) fills it to 48.18% at floorplan. An RTL change needs a reason from a
report, a review or a failing test.

### Pending rows

| Row | In commit 8eecf57 (run clean-a1) | Now |
|---|---|---|
| `xbar:mutants`, `xbar:coverage` | open: not judged while `start_races` fails | removed: 27 of 30 and 20 of 20, 99.7% and 99.6% (bench-m2) |
| `xbar:bench:run/test=start_races` | open: fails on M-2 | removed: passes with sessions (bench-m2) |
| `xbar:gatesim:*/test=start_races` | open: fails on both netlists | removed: the session RTL passes the bench, and its netlists come with the next `make signoff` |
| `xbar:slack` | stale: setup +16.4 ps, hold +0.6 ps | removed |
| `xbar:clocks` | stale: clock-pin slew 30.3 ps | removed |
| `xbar:electrical` | stale: no pin over a limit | removed |
| `xbar:routing` | not listed, failed: 30,163 violations in the written layout | listed until the repair stage's fix has run |
| `xbar:drc` | not listed, failed: 19,819 markers in 4 rules | listed until the repair stage's fix has run |
| `xbar:lvs` | not listed, failed: 12 pieces of wire missing from the GDS | listed until the repair stage's fix has run |

## Targets and results

Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5%
OCV and 35 ps setup and 8 ps hold uncertainty, from sign-off's own extraction. Slack
after placement and global routing is the flow's own estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, permutation traffic | at least 4.0 flits per cycle | 4.00 | bench `test=workload`, [bench-m2](runs/bench.rst) |
| Latency, west pin to east pin | at most 8 cycles | 6 | bench `test=latency`, [bench-m2](runs/bench.rst) |
| Cells at synthesis | about 50,000 | 49,607 frozen RTL, 49,965 with sessions | [clean-a1](runs/clean-a1.rst), [m2-grt](runs/m2-grt.rst) |
| Utilization at floorplan | 48% | 48.04% (own check), 48.18% with sessions | [clean-a1](runs/clean-a1.rst), [m2-grt](runs/m2-grt.rst) |
| Aspect | 1.4 | 1.401 | [clean-a1](runs/clean-a1.rst) |
| Setup slack after global routing | 0 | +25.0 ps (flow estimate, 25 ps margin) | [clean-a1](runs/clean-a1.rst) |
| Hold slack after global routing | 0 | +20.0 ps (flow estimate, 20 ps margin) | [clean-a1](runs/clean-a1.rst) |
| Setup slack, routed, sign-off, `func` | 0 | +16.4 ps at SS, +320.9 at TT, +467.6 at FF | [clean-a1](runs/clean-a1.rst) |
| Hold slack, routed, sign-off, `func` | 0 | +18.6 ps at SS, +7.7 at TT, +0.6 at FF | [clean-a1](runs/clean-a1.rst) |
| Shift mode, routed, sign-off | 0 | setup +5.43 ns at SS, hold as in `func` | [clean-a1](runs/clean-a1.rst) |
| Slew and capacitance | 320 ps, Liberty limits | no pin over (worst slew 287 ps) | [clean-a1](runs/clean-a1.rst) |
| Clock-pin slew at TT | at most 60 ps | 30.3 ps | [clean-a1](runs/clean-a1.rst) |
| Port-register skew | 5% of the period or 30 ps | 35.0 ps at SS | [clean-a1](runs/clean-a1.rst) |
| Global routing overflow | none | none | [clean-a1](runs/clean-a1.rst) |
| Detailed routing violations | none | 0 from the router; 30,163 in sign-off's check of the written layout | [clean-a1](runs/clean-a1.rst) |
| DRC | no class beyond a stock block's | 19,819 markers in 4 rules (patches dropped) | [clean-a1](runs/clean-a1.rst) |
| LVS | clean | 12 pieces of wire missing from the GDS (metal traced to pins; the kit has no device deck) | [clean-a1](runs/clean-a1.rst) |
| SLVT share | at most 25% of cells | 6.52% | [clean-a1](runs/clean-a1.rst) |
| Static IR drop | at most 3% per rail | 2.79% (19.5 mV) | [clean-a1](runs/clean-a1.rst) |
| Power on the workload | about 100 mW planned | 109.3 mW | [clean-a1](runs/clean-a1.rst) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | [bench-m2](runs/bench.rst) |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | [bench-m2](runs/bench.rst) |
| Own checks (scan shift, four-state, Vt, utilization, port skew) | pass, and reject their damaged inputs | all pass on the layout of clean-a1 (scan shift through 8 chains, Vt 6.52% SLVT, utilization 48.04%, port skew 35.2 ps, four-state) and reject their damaged inputs | [clean-a1](runs/clean-a1.rst) |
| Sign-off, revision A | SIGNOFF PASS | not signed off: SIGNOFF FAIL on the layout of the repair stage | [clean-a1](runs/clean-a1.rst) |

## Open items

- **Layout after the repair stage.** The repair stage of clean-a1 wrote its database
  after an extraction, which rewrites the wires in ordered form without the router's
  patches. Sign-off found 19,819 DRC markers (V1 enclosure by M2, corner spacing on M2
  and M3), 30,163 routing violations (mostly minimum area on M2) and 12 pieces of wire
  missing from the GDS, none of which the router reported. The stage now writes its
  database before that extraction (commit ffc51be), which has not been run yet.
- **The session RTL has not been taken through layout.** The start exchange with
  sessions (M-2) passes the bench, mutants and coverage, and was run through global
  routing on a slightly larger outline (m2-grt) and through placement on the frozen
  outline. The next `make signoff` rebuilds it. The pending rows of slack, clocks and
  electrical are removed, because clean-a1 meets those limits.
- **Open timing window of the start exchange.** The transmit side decides to go UP
  from copies of the receive flags that are two cycles old. A data flit in those two
  cycles still fails the port, but STATUS can read UP for one or two cycles first (the
  interface document states this). A start with yet another session in that window
  would leave the port UP with a partner session that it never answered. A partner
  built like this block cannot send one, because a restart needs a CTRL write and at
  least two cycles of WAIT, but a scripted partner could. The bench does not drive this
  case, nor a core reset while stale starts are on the link.
- **The repair stage routes the whole block again after any change**, about 96 minutes
  at 8 threads, because the detailed router read back the old wires with over a million
  violations (runs eco-1 and eco-2). The repair margins before routing keep its changes
  few (14 cells in clean-a1).
- Revision B (850 MHz timing ECO) is not started.
- The port-register skew check reads the sign-off limit "5% or 30 ps" as the larger of
  the two (61 ps at 820 MHz), as sign-off's clock check does.
- Three mutants survive (RX_EMPTY without its abort term, and the discard and count
  logic of two output VCs of port 0 that a socket output never uses). No test was
  found that reaches them.
- The first two cycles of WAIT do not judge receive errors, so a data flit in those
  cycles does not fail the port. The interface document states when CTRL takes effect,
  but this case is not checked by the bench.
## Using it

The tools are those of the machine image: OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, and the `signoff`
command, which judges the design and which the project needs. `rumur` (Debian package)
runs the Murphi models.

| Command | What it does |
|---|---|
| `make ci` | the CI test: testbench through `signoff` (lock, design, bench, mutants, coverage), the flow through placement with its checks, and `signoff --early` on the placed database |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage; a stage runs again only when its inputs' content changes. `eco` is the repair stage on the routed database |
| `make signoff` | the flow to GDS, then `signoff run` in full (figures to `runs/signoff.csv`) and the project's own checks |
| `make own-checks` | scan shift simulation, four-state simulation, Vt mix, utilization and port-register skew, each also on a damaged input that it must reject |
| `make model` | the Murphi models of the link protocol and the transmit pipeline |
| `make timing-placed`, `timing-cts`, `timing-grt` | slow-corner timing report of that stage |

`NUM_CORES` sets the thread count (default 8). Runs repeat exactly at a fixed count.
`.ci/run` calls `make ci`. In a fresh clone of commit 3cc2605 with an empty HOME and 4
threads it took 22 minutes, and every check that it runs passed (lock was not applicable in
the clone). The bench, mutants and coverage passed, the flow
through placement passed its checks, and `signoff --early` on the placed database ended
with SIGNOFF PARTIAL and no failure.
