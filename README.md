# Erriapus-XBAR

Erriapus-XBAR is the four-port route-through crossbar of an eight-socket server node
controller. Ports 0 and 1 connect the two sockets of a board and ports 2 and 3 the two
ring neighbours. Each port is a link of 128-bit flits with a 16-bit CRC, one flit per
cycle in each direction, with go-back-N retry and credit flow control per virtual
channel. The receive halves sit on the west edge and the transmit halves on the east
edge, so every flit crosses the block once. The block is one flat level, `xbar`, in
ASAP7, built with OpenROAD-flow-scripts and our own Tcl hooks. Revision A (`xbar-a`)
runs at 820 MHz. Revision B (`xbar-b`, 850 MHz) is made from revision A's routed
database by timing ECO.

<img src="runs/route.png" width="300" alt="routed layout of xbar-a, run clean-a2">

The design is described in [the specification](doc/specification.rst) and
[the interface document](doc/interface.rst), chip integration in
[the integration notes](doc/integration.rst), and the review findings are in
[the design review](doc/design_review.rst). Every run that decided something has a
record in [runs/](runs/runs.rst).

## Status

Revision A is **signed off**: `make signoff` in a fresh clone with an empty build folder
(run [release-1](runs/release-1.rst), commit 1e3dca4, with e07e704 for revision B's part)
gave **SIGNOFF PASS** for `xbar-a`, with the locked limits compared, and the project's own checks pass on it. Every database of that run,
from placement to the final one, is identical to those of the earlier clean run clean-a2.
`signoff/pending` has no row for revision A.

Revision B (`xbar-b`, 850 MHz) is made in the same run from revision A's final database
by the ECO rounds of `make XBAR_REV=b eco-b`. Its sign-off gave **SIGNOFF OPEN**, so it is
**not signed off**: every check passed (27, the frozen start and the lock among them)
except power and static drop. Sign-off holds the workload's `axi_clk` to revision A's
period, which we list as a fault of the command under rows that start with `tool:` (see
below), and the own drop check stands in for its drop check. Setup at SS is met by
20.5 ps and hold at FF by 5.1 ps, after three rounds that touched 662 instances against
the limit of 2,550. The rounds were first run as [eco-b4](runs/eco-b4.rst), the fourth
try, and release-1 gave the same databases bit for bit. Each round gives the far loads of
the allocator's long fanout nets a buffer of their own, estimates the nets that it
changes from placement, and sizes with a 20 ps aim. The first three tries ended at
-16.4 ps or stopped early (runs [eco-b1](runs/eco-b1.rst), [eco-b2](runs/eco-b2.rst) and
[eco-b3](runs/eco-b3.rst)).

Release 1.0 (tag `v1.0`) holds both revisions as release-1 built them.

### Pending rows

| Row | Figure and cause |
|---|---|
| `xbar-b:power` | `tool:` sign-off holds the workload's `axi_clk` to 2.439 ns, the locked limits' figure for revision A, although the `func` SDC of revision B gives `axi_clk` 2.3528 ns (half of 1.1764 ns, as the requirements state, and sign-off's own figure `period_axi_clk_ns`). Its power rule lets clocks other than the first be slower than the SDC's, never faster, and in the same check it holds `clk` to the SDC's 1.1764 ns. The bench makes both clocks from one source. The check still gives 111.7 mW at revision B's period (eco-b4). |
| `xbar-b:ir` | `tool:` no power figure, for the same reason. The own check `make XBAR_REV=b check-ir` stands in, with sign-off's instance powers of the workload: 1.98% VDD, 1.92% VSS at 111.7 mW (eco-b4). On revision A it gives 1.94% and 1.88%, where sign-off measured 1.95% and 1.88% (clean-a2). |

## Targets and results

Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5%
OCV and 35 ps setup and 8 ps hold uncertainty, from sign-off's own extraction. Slack
after global routing is the flow's own estimate. All figures of revision A are from run
[clean-a2](runs/clean-a2.rst), which release-1 repeated exactly, unless another run is
named.

| Target | Limit | Revision A | Run |
|---|---|---|---|
| Throughput, permutation traffic | at least 4.0 flits per cycle | 4.00 | bench `test=workload` |
| Latency, west pin to east pin | at most 8 cycles | 6 | bench `test=latency` |
| Cells at synthesis | about 50,000 | 49,843 | |
| Utilization at floorplan | 48% | 48.18% (own check) | |
| Aspect | 1.4 | 1.401 | |
| Setup slack after global routing | 0 | +25.1 ps (flow estimate, 25 ps margin) | |
| Hold slack after global routing | 0 | +20.0 ps (flow estimate, 20 ps margin) | |
| Setup slack, `func` | 0 | +16.8 ps at SS, +315.4 at TT, +461.8 at FF | |
| Hold slack, `func` | 0 | +27.7 ps at SS, +16.8 at TT, +7.2 at FF | |
| Setup slack, `shift` | 0 | +5.43 ns at SS, hold as in `func` | |
| Slew and capacitance | 320 ps, Liberty limits | no pin over (worst slew 295 ps) | |
| Clock-pin slew at TT | at most 60 ps | 32.3 ps | |
| Port-register skew | 5% of the period | 51.9 ps at SS against 61.0 | |
| Global routing overflow | none | none | |
| Routing violations | none | 0 from the router and 0 in sign-off's check of the layout | |
| DRC | no class beyond a stock block's | 0 (32,180 markers in 18 rules that stock blocks break too) | |
| LVS | clean | 0 opens, 0 shorts, nothing missing from the GDS (the kit has no device deck) | |
| SLVT share | at most 25% of cells | 5.59% (own check) | |
| Static IR drop | at most 3% per rail | 1.95% VDD (13.6 mV), 1.88% VSS | |
| Power on the workload | about 100 mW planned | 109.5 mW | |
| Cells placed, utilization after repair | | 63,760, 54.2% | |
| Repair stage on the routed database | | 18.6 min, 57 hold buffers, 114 nets rerouted | [eco-4](runs/eco-4.rst) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | |
| Own checks (scan shift, four-state, Vt, utilization, port skew) | pass, and reject their damaged inputs | all pass and reject their damaged inputs | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | |

Revision B (runs [eco-b4](runs/eco-b4.rst) and [release-1](runs/release-1.rst), which
gave the same databases) against its own targets:

| Target | Limit | Revision B |
|---|---|---|
| Period | 1,176.4 ps | 1,176.4 ps |
| Setup slack, `func` | 0 | +20.5 ps at SS, +314.6 at TT, +439.4 at FF |
| Hold slack, `func` | 0 | +26.8 ps at SS, +16.2 at TT, +5.1 at FF |
| Setup slack, `shift` | 0 | +5.43 ns at SS, hold as in `func` |
| Instances touched by the rounds | at most 2,550 (4% of 63,772) | 662 by sign-off's count (77 added, 585 resized or Vt-swapped), 670 by the rounds' own lists (490, 166 and 36 a round) |
| Nets whose wires changed | | 1,771 by sign-off's count, of them 267 that the rounds rerouted and the rest moved by the detailed router |
| Frozen macros, pins, outline, clock tree, placement | unchanged | unchanged (sign-off `frozen`, 11 of 11) |
| Equivalence with the frozen RTL | proved | proved (sign-off `equiv`) for every round's database |
| Sign-off of rounds b1 and b2 | open on slack only | setup at SS -1.6 and -6.3 ps on one endpoint each, every other check as in the final round (release-1) |
| Routing, DRC, LVS | as for A | 0 violations, 0 judged markers, clean |
| Clock-pin slew at TT | at most 60 ps | 32.3 ps |
| Port-register skew | 5% of the period | 52.5 ps at SS against 58.8 (own check 52.6) |
| SLVT share | at most 25% | 6.42% of 63,837 cells (own check) |
| Own checks (scan shift, Vt, port skew, IR drop) | pass, and reject their damaged inputs | all pass and reject their damaged inputs |
| Power and static IR drop | 3% per rail | not judged by sign-off (see `xbar-b:power`); 111.7 mW, and 1.98% VDD, 1.92% VSS by the own check |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (power and drop under `tool:` rows), run release-1 |

## Open items

- Hold at FF is +7.2 ps in revision A, short of the 10 ps margin that the repair stage
  aims at, because its own estimate of the new wires was about 3 ps optimistic.
  Revision B's rounds repair hold where it fails.
- The repair stage takes the clock tree's double-spacing rule off the clock nets in its
  session, because the detailed router reports the tree's own wires against the rails
  when it reads them back (eco-4). Why the router's check differs between wires that it
  drew and wires that it reads back was not found.
- Two mutants survive (18 and 29: the discard and count logic of output VCs of port 0
  that a socket output never uses). The bench record gives why no port can reach them.
- STATUS can read UP for one or two cycles before a failure in the start exchange's
  window. The interface document states it, and the bench does not check those cycles.
- The link models leave out what the specification lists under "What the models leave
  out".
- The port-register skew check reads the sign-off limit "5% or 30 ps" as the larger of
  the two, as sign-off's clock check does.
- The macros have typical Liberty only, so their timing at SS and FF is an estimate with
  a 10% derate.
- `lock` is not applicable in a clone without the locked limits beside it. In the
  project's checkout `signoff run --only lock` compares them.
- Revision B is not signed off: sign-off ends at SIGNOFF OPEN on power and drop, because
  it holds the workload's `axi_clk` to revision A's period (see the pending rows). The
  own drop check that stands in was seen to agree with sign-off only on revision A.
- Revision B's repair estimate is still optimistic: round b1 of eco-b4 estimated
  +23.3 ps and its extraction gave -1.6 ps. In round b2 the repair swapped cells on a
  path back from SLVT to LVT and that path failed by 6.3 ps, which round b3 mended.
- The revision B round script repeats about a hundred lines of the repair stage (clock
  freezing, the lists of changed cells and nets, the detailed route with its retry). They
  were not moved into one shared file, because that would change the inputs of revision
  A's signed repair stage and rebuild it.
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
| `make signoff` | revision A to GDS with `signoff run` in full and the project's own checks, then revision B's ECO rounds on A's final database, its GDS, its sign-off and own checks with the drop check (figures to `runs/signoff.csv`); about 4.5 hours at 8 threads (release-1) |
| `make XBAR_REV=b eco-b` | revision B's ECO rounds, final stage and GDS on revision A's final database |
| `make views`, `make XBAR_REV=b views` | hand-off views of a revision in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode |
| `make timing-rev-b` | revision A's final database timed with the revision B constraints |
| `make own-checks` | scan shift simulation, four-state simulation, Vt mix, utilization and port-register skew, each also on a damaged input that it must reject |
| `make XBAR_REV=b check-ir check-ir-bad` | static IR drop of revision B's final database at sign-off's instance powers of the workload, and the same with every instance at twice its power, which it must reject (standing in for sign-off's drop check, see `xbar-b:ir`) |
| `make model` | the Murphi models of the link protocol and the transmit pipeline |
| `make timing-placed`, `timing-cts`, `timing-grt` | slow-corner timing report of that stage |

`NUM_CORES` sets the thread count (default 8). Runs repeat exactly at a fixed count.
`.ci/run` calls `make ci`. In a fresh clone of commit e07e704 with an empty HOME and 4
threads it took 20.9 minutes while release-1 shared the machine. The bench,
mutants and coverage passed, the flow through placement passed its checks, and
`signoff --early` on the placed database ended with SIGNOFF PARTIAL and no failure.
`lock` is not applicable in a clone without the locked limits beside it.
