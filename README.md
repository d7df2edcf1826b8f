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

<img src="runs/route.png" width="300" alt="routed layout of xbar-a, run freeze-a">

The design is described in [the specification](doc/specification.rst) and
[the interface document](doc/interface.rst), and the review findings are in
[the design review](doc/design_review.rst). Every run that decided something has a
record in [runs/](runs/runs.rst).

## Status

The RTL is frozen at commit 29de329, with `NUM_VC` = 8. Revision A has been routed
with no router violation and judged by `signoff` in full, with the verdict SIGNOFF
OPEN: 21 checks pass and every miss is listed in `signoff/pending` (run signoff-a2).
It is **not signed off**: setup misses by 18.7 ps and hold by 4.6 ps after routing, a
few pins break the slew limits, and the stale-start hole M-2 fails one bench run. The repair stage on the routed database does not work yet (run
eco-1). The full `make signoff` run from a clean checkout has not been made, and
revision B has not been started.

RTL freeze: the outline for the frozen netlist (49,619 cells) at 48% utilization and
aspect 1.4 is a core of 148.392 x 207.900 um (30,850.7 um2) inside a die of
152.712 x 212.220 um (32,408.5 um2). From here on an RTL change needs a reason from a
report, a review or a failing test, and the outline stays as it is.

## Targets and results

Figures come from the runs named, built from the RTL and flow scripts of commit 29de329
unless the run says otherwise.
Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5%
OCV and 35 ps setup and 8 ps hold uncertainty. Slack after placement and the tree is
the flow's own estimate, not sign-off's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, permutation traffic | at least 4.0 flits per cycle | 4.00 | bench `test=workload` in `make ci-signoff` |
| Latency, west pin to east pin | at most 8 cycles | 6 | bench `test=latency` |
| Cells at synthesis | about 50,000 | 49,619 (`NUM_VC` = 8) | [freeze-a](runs/freeze-a.rst) |
| Utilization at floorplan | 48% | 47.95% (own check: 48.14% without taps) | [freeze-a](runs/freeze-a.rst) |
| Aspect | 1.4 | 1.401 | [freeze-a](runs/freeze-a.rst) |
| Placed setup slack at 820 MHz | no worse than -61 ps | -6.1 ps (allocator loop +14.8 ps, CRC check +99.6 ps) | [freeze-a](runs/freeze-a.rst) |
| Setup slack after global routing | 0 | +0.6 ps | [freeze-a](runs/freeze-a.rst) |
| Hold slack after global routing | 0 | +10.0 ps | [freeze-a](runs/freeze-a.rst) |
| Setup slack, routed, sign-off | 0 | -18.7 ps at SS (TT +289 ps, FF +449 ps) | [signoff-a1](runs/signoff-a1.rst) |
| Hold slack, routed, sign-off | 0 | -4.6 ps at FF, -0.2 ps at SS | [signoff-a1](runs/signoff-a1.rst) |
| Shift mode, routed, sign-off | 0 | setup +5.6 ns, hold as in `func` | [signoff-a1](runs/signoff-a1.rst) |
| Clock-pin slew at TT | at most 60 ps | 137 ps on 14 pins | [signoff-a1](runs/signoff-a1.rst) |
| Port-register skew | 5% of the period or 30 ps | 40.8 ps | [signoff-a1](runs/signoff-a1.rst) |
| DRC, LVS | clean | clean (LVS traces metal to pins; the kit has no device deck) | [signoff-a1](runs/signoff-a1.rst) |
| Power on the workload | about 100 mW planned | 109.0 mW | [signoff-a1](runs/signoff-a1.rst) |
| Global routing overflow | none | none | [freeze-a](runs/freeze-a.rst) |
| Detailed routing violations | none | 0, after 7 passes | [freeze-a](runs/freeze-a.rst) |
| SLVT share | at most 25% of cells | 6.88% | freeze-a, global routing |
| Static IR drop | at most 3% per rail | 2.79% (19.5 mV) | [signoff-a1](runs/signoff-a1.rst) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 (before `start_races` was added) | [bench-mut](runs/bench.rst) |
| Coverage | 90% of lines and branches | 99.7% and 99.6% (before `start_races` was added) | [bench-cov](runs/bench.rst) |
| Own checks (scan shift, four-state, Vt, utilization, port skew) | pass, and reject their damaged inputs | all pass | [own-checks](runs/own-checks.rst) |
| Sign-off, revision A | SIGNOFF PASS | not signed off: slack, clocks and electrical fail, and M-2 fails the bench and gate simulation, all in `signoff/pending` | [signoff-a1](runs/signoff-a1.rst) |

## Open items

- **M-2, stale start after a quick reset (serious).** A core reset that falls within
  about one link round trip of the link coming UP can let a stale start from the
  partner bring the port UP without a fresh exchange, and the first flit after the
  restart is then acknowledged and lost. The bench run `start_races` and three runs of
  the link model fail on it and stay in as listed misses. The link model shows that a
  start exchange with a software-written session number closes it (runs `*_proposed`).
  It is in `signoff/pending`, together with mutants and coverage, which are not judged
  while a bench run fails.
- Timing after routing: setup -18.7 ps at SS on 23 endpoints, all clock-gate enables
  in the allocator fed from a transmit port's link state, and hold -4.6 ps at FF on 15.
  29 pins are just over the 320 ps slew limit, 14 clock pins of one gated branch are
  over 60 ps, and three scan outputs have no port buffer. The repair stage for these
  (`make eco`) repairs them but its incremental detailed route does not work yet, so
  it is not in the chain to GDS (run eco-1).
- The full sign-off of revision A from a clean checkout (`make signoff`) has not been
  made yet. `make signoff` runs all of them and the project's
  own checks.
- Revision B (850 MHz timing ECO) is not started.
- The port-register skew check reads the sign-off limit "5% or 30 ps" as the larger of
  the two (61 ps at 820 MHz), as sign-off's clock check does. Its worst register after
  routing is 40.8 ps from the mean (run own-checks).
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
| `make ci` | the CI test: testbench through `signoff` (lock, design, bench, mutants), the flow through placement with its checks, and `signoff --early` on the placed database |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow up to that stage; a stage runs again only when its inputs' content changes |
| `make signoff` | the flow to GDS, then `signoff run` in full and the project's own checks |
| `make own-checks` | scan shift simulation, four-state simulation, Vt mix, utilization and port-register skew, each also on a damaged input that it must reject |
| `make model` | the Murphi models of the link protocol and the transmit pipeline |
| `make timing-placed`, `timing-cts`, `timing-grt` | slow-corner timing report of that stage |

`NUM_CORES` sets the thread count (default 8). Runs repeat exactly at a fixed count.
`.ci/run` calls `make ci`. In a fresh clone with an empty HOME and 2 threads it took
20 minutes and ended with SIGNOFF PARTIAL on the placed database, every check that it
runs passing except the open items below.
