# frauenfeld-cru

frauenfeld-cru is a 16-channel E1/T1 desynchronizer and clock recovery chip in
IHP SG13G2. A modem interface with a clock-crossing FIFO feeds a deframer that
aligns and descrambles the radio frame's TDM container. An elastic store of
eight 1024x32 SRAM banks holds 8 ms of E1 per channel, and a DPLL with one
shared PI filter steers 16 NCOs that drive the tributary clock and data pins.
The core runs at 100 MHz. Configuration, counters and the memory BIST are
reached over SPI. The chip is one flat level, `cru_chip`, with its pad ring
(76 pads), so the sign-off run of `cru_chip` is its flat timing.

![Routed cru_chip, r10: the units in colour, the eight SRAMs (blue, with their Metal5 stripes) in two blocks with the bank logic in the channel between each pair, the NCO column on the east edge, the top-metal grid, clock buffers in pale yellow and the pad ring in grey (make routed-image)](runs/cru_chip_routed.png)

## Status

Revision 1.1 is not released. It adds 178 spare cell groups, a
metal-programmable revision field in the ID register (0x4352_0100) and a
metal-only ECO stage (below) to the 1.0 design, with the same function,
clocks, modes, pads, outline and locked limits. Its release run, r12
(`runs/r12_release.rst`), one uninterrupted `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 8dd4f4d with an
empty build folder on 8 threads (6 h 25 min), gave SIGNOFF FAIL: 26 checks
passed, among them drc with the kit's extra rules (no marker, 13,495 s),
lvs, gatesim, ir and power, and the routing `tool:` row stays open as in
1.0. Three checks failed, each at a cause in the project:

- rebuilt: `views/` held 1.0's views, since no run of the 1.1 flow had
  written views before r12 (core_clk arcs 0.834 against 0.731 ns at fast).
- electrical: one `es_ctrl` nand3_1 into bank 3's pin register, 4.12 ns of
  slew and 305.1 fF at slow (and 3.72 ns on a second net). The ECO stage's
  count of such misses read 0 in every run because of a capture fault
  (fixed in c8b00eb), and its `repair_design` left the two nets (r13).
- slack: hold in shift at the fast corner, -0.035 ns into the SPI
  acknowledge synchronizer, a path that the flow never timed.

Each has a fix in the ECO stage, and development run r14
(`runs/r14_eco_fix.rst`, commit b86965c, from a routed base identical to
r12's) shows them with sign-off's own checks run in parts: the stage
repairs hold in a shift-mode view (c8b00eb), buffers each net that its
repair leaves over the slew or capacitance limit at its driver (298f878),
and runs until hold keeps 0.03 ns (b86965c). On r14's database slack
passed 63 of 63 (setup +0.522 ns at slow, hold +0.049 ns at fast in every
mode), electrical 28 of 28, clocks, lvs, rebuilt (r14's views, committed
in 960b49a), equiv, rtl, gatesim, bench, mutants and every other check
but drc and routing, whose `tool:` row stays open; the kit's decks (drc
with the extra rules, 3.7 h in r12) were not run on r14.

Setup is met everywhere, utilization 55.24 %, the die 7,191,200 um2 (the
goal). The ECO rehearsal on r12's database passed sign-off's frozen check
(0 changes outside the listed spares and the changed nets' wiring on Via1
to Metal4) and its equiv check against the resynthesized rehearsal RTL;
its verdict, SIGNOFF FAIL, carries only the base's misses
(`runs/r12_eco_rehearsal.rst`). On r14's database the rehearsal
(`make rehearsal`) changed the same 23 nets, and its sign-off gave SIGNOFF
OPEN with 29 checks passed, the routing `tool:` row the one open item
(`runs/r14_eco_fix.rst`). A release of 1.1 now needs
one release run of r14's flow inputs (the flow repeats exactly at 8
threads: r13's routed database equals r12's).

The release run of 1.1, r15 (`runs/r15_release.rst`), a clean checkout of
37a0465 with an empty build folder, was running when this was written: its
flow rebuilt r14's databases byte for byte, and every sign-off check that
had ended passed but routing, open on its `tool:` row alone.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 5af9150 (tag `v1.0`) | r10 | SIGNOFF OPEN, 29 passed, the routing `tool:` row open |
| 1.1 | not released | r12 (release run at 8dd4f4d) | SIGNOFF FAIL: rebuilt, electrical, slack |

Release 1.0 is commit 5af9150 (tag `v1.0`, `doc/release.rst`). It is
not signed off: run r10, one uninterrupted `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of the release commit with an empty build folder (8
threads, 4 h 0 min), gave SIGNOFF OPEN. 29 checks passed, among them lock,
rebuilt, slack, clocks, electrical, drc, lvs, ir and gatesim in every mode and
corner. The one open item, and the only thing that keeps the verdict from
SIGNOFF PASS, is the routing check's count of the 54 bond-pad ports on
TopMetal2, a fault of the command (a `tool:` row in `signoff/pending`, see
Tools). The run's record is `runs/signoff.csv` and `runs/r10_release.rst`.
r10 repeated the layout of r09 (commit 17cbe99, the same flow inputs): every
figure of the layout is the same. The commits from 5af9150 to 4c2d5d8 hold
only the records and the reports of r10.

RTL freeze: the RTL of 1.0 is frozen at commit 08a70f2 (ACC_WIDTH = 28).
Revision 1.1 makes one RTL change, the revision field (7d98d8b), whose
reason is given in `runs/r11_revision_base.rst`. The
routed runs r04 to r10 asked for no RTL change, since their misses were met
by the flow (buffering, repair margins, fill), and every later change is in
the flow, the constraints, the bench and the checks.

From the cell area of r10 (874,354 um2 of standard cells and 1,121,462 um2
of macros) the core of 1,299.84 x 2,835 um gives 54.16 %, inside the 50 to
56 % window, in the die outline of 2,020 x 3,560 um (die_area_um2 =
7,191,200).

## Targets and results

Figures come from r10 (`runs/runs.rst`, `runs/r10_release.rst`), the release
run of 1.0, at commit 5af9150. Revision 1.1's figures from r12, its failed
release run, stand against r10's in `runs/r12_release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Modem bytes per modem clock, valid held high | at least 1.0 | 1.0 | r10 bench, +test=workload |
| BIST cycles, all eight banks | at most 12,000 | 10,309 | r10 bench, +test=bist |
| Bench runs passing | all | 12 of 12; 24 of 24 at gate level (synthesis and final routed netlists, zero delay) | r10 bench, gatesim |
| Bench time | at most 40 s, past which sign-off notes that gatesim and mutants slow down | 35.0 s, no note | r10 bench |
| Coverage, lines / branches | 90 % / 90 % | 99.4 % / 99.0 % | r10 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | r10 mutants |
| Setup, every mode and corner | met | met: +0.373 ns (func and bist, slow), +11.226 ns (shift, slow), TNS 0 | r10 sign-off slack |
| Hold, recovery and removal, every mode and corner | met | met: hold +0.030 ns (fast), removal +0.506 ns (fast) | r10 sign-off slack |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over in every mode and corner | r10 sign-off electrical |
| Clock pin slew at typical | at most 150 ps | 98.66 ps, 0 of 7,047 pins over | r10 sign-off clocks |
| Core utilization | 50 to 56 % | 54.16 % (core 1,299.84 x 2,835 um) | r10, `make check-utilization` |
| Scan chains | 4, within 5 % | 1,760 to 1,761 flops, 0.06 % spread, 5 lockup latches | r10, `make scan-chains` |
| Control outputs known after reset (four-state) | all | all, netlist and RTL | r10, `make four-state` |
| Read capture within 50 um of the pin edge | all banks | 26.5 to 42.7 um | r10, `make check-read-capture` |
| Tributary data to clock skew into 10 pF | at most 2 ns | 1.260 ns slow, 0.685 ns fast (tributary 8) | r10, `make check-pair-skew` |
| Scan shift through every chain | unchanged pattern out | every chain, 0 mismatches | r10, `make scan-shift` |
| Router markers | none | none | r10 sign-off routing |
| Signal layers | Metal1 to Metal5 | every routed signal wire on Metal2 to Metal5 (46,339 nets); the 54 ports on the kit's TopMetal2 bond pads | r10, `make check-signal-layers` |
| LVS | clean | clean | r10 sign-off lvs |
| DRC, density included | clean | clean; Metal2 42.94 %, worst 800 um window 30.39 % (Metal3 25.76 %) | r10 sign-off drc, `make density-map` on r10's GDS |
| Static IR drop, workload | at most 3 % | VDD 0.29 % (3.45 mV), VSS 0.22 % (2.66 mV) at 52.66 mW | r10 sign-off ir and power |
| DC electromigration of the grid | at most the LEF's limits | worst 0.280 of the limit (workload), 0.656 (BIST) | r10, `make check-em-dc` |
| Static IR drop during BIST, every bank written each cycle | at most 3 % | VDD 1.48 % (17.8 mV), VSS 0.70 % (8.4 mV) at 130.96 mW; logic activity 0.10 assumed, typical corner, an estimate | r10, `make check-ir-bist` |
| Bond list and ball map against the pad ring | all pads | 76 pads, 76 bonded balls, 24 NC | r10, `make check-bond-list` |
| Hand-off views equal to a fresh build | all | 7 of 7 | r10 sign-off rebuilt |
| Die area | at most 7,191,200 um2 | 7,191,200 um2 | r10 sign-off goals |
| Cells at first synthesis | about 31,000 | 39,265 | r10 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated
cases, the complete RTL at full size, the self-checking testbench with its
twelve runs, the constraints of the three modes, and the flow from synthesis
through detailed routing, an ECO stage, the seal ring and metal fill to the
GDS, with the designed floorplan, pad ring, power grid, pin-edge regions and
stitched scan chains. The hand-off views, the timing report
(`doc/timing_report.rst`) and the IR drop report (`doc/ir_report.rst`) are
generated from r10. The project's own checks are written, each with a
failing case, and pass on r10. BIST at gate level: sign-off's gatesim ran
the testbench's `bist` run on r10's final routed netlist and its synthesis
netlist (zero delay, cells from Liberty, three random starts and all ones),
and all eight runs passed, with all eight banks passing, each bank's
injected failure reported in `BIST_STATUS` over SPI and on `bist_fail`, and
10,309 cycles.

Open for revision 1.1: the release (Status). In r12 the long `es_ctrl`
nets into bank 3's pin registers again set the misses (as in r11's first
extraction, where setup read 2.5 ns below the global-route estimate): the
ECO stage's `repair_design` leaves 4.12 ns of slew on one of them. The
spare flops far from other flops took 15 clock buffers in r12's ECO stage
to meet 150 ps of clock slew, and the clock pin slew at typical rose from
98.66 ps (r10) to 130.02 ps. Hold in func at the fast corner is +0.007 ns
(r10 +0.030 ns). A release run with the kit's extra rules takes about
6.5 hours on 8 threads (r12), more than a working session leaves after the
development run that must write its views first. The 45 um bank regions,
the revision pairs placed after the grid and the tie-net names passed on
r12's routed database (floorplan check 76 of 76).

Open: the routing check's `tool:` row (above). The global-route estimate
of setup is still 0.33 ns above the extraction of the
routed base (+0.212 against -0.116 ns), against an aim of 0.2 ns, and the
ECO stage repairs the difference. The bench took 35.0 s in r10 (2.92
million core cycles); r09 had noted 41 s, 1 s over the 40 s that sign-off
notes, with the other checks running beside it. Two mutants stay survivors, with the
reasons in the specification's verification section.

## Metal-only ECO stage

A logic fix after tape-out uses the spare cell groups of revision 1.1 and
changes metal layers only:

    make metal-eco ECO_CHANGE=eco/NAME.toml [METAL_ECO_VARIANT=metal_eco] [METAL_ECO_THREADS=4] [METAL_ECO_TOP_LAYER=Metal3]

The change is a committed file of pin moves (`'INSTANCE/PIN' = "net"`, or
`"open"`, and new nets), described in `eco/tie_low_swap.toml`. The stage
starts from the released routed database (`build/flow/.../eco/6_final.odb`
with its DEF and SDC) and the sealed GDS, and adds, removes, moves, resizes
or re-orients no instance. In a scratch session from the DEF it holds every
unchanged net as special wiring, routes only the changed nets, repairs
antennas by jumpers or a spare diode, and splices their wiring into a copy of
the released database. It then times both databases, writes the variant's
database, netlist and GDS with the flow's final steps, and copies the base
layers' fill and every untouched metal layer's fill from the released GDS,
redrawing metal fill only near the changed wiring. Its summary gives the
wires per layer of the changed and of all other nets, timing before and
after, and its run time. The metal-only rule is judged by sign-off's own
frozen check, and the function by its equiv check against the changed RTL
resynthesized, in a configuration of the change's own
(`signoff/cru_chip_rehearsal.toml` is the rehearsal's).

On release 1.0 the stage test (`eco/tie_low_swap.toml`, two tie-low loads
swapped) rerouted 2 nets on Metal2 and Metal3, left every other net's wiring
unchanged, kept setup at +0.373 ns and hold at +0.039 ns, and took 785 to
983 s on 4 threads; sign-off's frozen check (13 of 13) and timing passed on
its result.

The rehearsal (`runs/r12_eco_rehearsal.rst`) ran the stage on r12's
database with `eco/rehearsal.toml`: metal revision 0x01 (ID 0x4352_0101) and
the scratch bit CONTROL[1] of the `CRU_ECO_REHEARSAL` build on one spare
flop and six spare gates of groups 88, 95 and 96
(`make metal-eco ECO_CHANGE=eco/rehearsal.toml METAL_ECO_VARIANT=rehearsal_eco2
METAL_ECO_TOP_LAYER=Metal4`, 1,873 s on 4 threads on a loaded machine,
1,172 s in an earlier identical run). 23 nets changed, on Via1 to Metal4
only (Metal2 272.7 > 713.6 um, Metal3 374.4 > 1,431.9 um, Metal4 185.3 >
349.7 um), and every other net's wiring is unchanged on every layer; the
stage's timing before and after is the same. Sign-off on the rehearsal
configuration (77 min on 4 cores) gave SIGNOFF FAIL with 27 checks passed:
frozen 14 of 14 (cells added 1 and removed 1, the revision pair's two
halves, resized 0, moved 0, nets rerouted 23), equiv 6 of 6 (7,043 of
7,043 registers, 36 of 36 outputs, 1,264 macro inputs), gatesim 24 of 24,
drc (main rules and density) and lvs clean, every setup and hold figure
equal to r12's. Its three failed checks, electrical, slack and routing,
are the base's own misses with r12's figures (the routing row is the
product's `tool:` row, which had no entry for the rehearsal's name then;
`signoff/pending` has one now). The bench's `rehearsal` and `spi` runs pass
on the ECO netlist at gate level (`make gatesim-rehearsal`, Icarus with
cell delays).
The kit's extra rules were left out of the rehearsal, with the reason in
its configuration.

On r14's database (`make rehearsal`, `runs/r14_eco_fix.rst`) the stage took
1,104 s on 4 threads and changed the same 23 nets with the same wiring
figures within 1 um; sign-off on the rehearsal configuration (64 min on 4
cores) gave SIGNOFF OPEN with 29 checks passed: frozen 14 of 14 (added 1,
removed 1, resized 0, moved 0, rerouted 23), equiv 6 of 6, slack 63 of 63
(hold +0.049 ns), electrical 28 of 28, drc (main rules and density), lvs
and gatesim clean, the routing `tool:` row the one open item.
`make gatesim-rehearsal` passed (586 s and 3,618 s).

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/cru_chip.toml --only lock,design,bench,mutants,coverage`,
checks that `tests/cases` are current (`python3 model/make_cases.py --check`),
takes the flow through placement with its checks (`make ci-flow`: every mode's
constraints on the placed design, the floorplan and scan check
`scripts/check_floorplan.py`, which also holds every supply pad 1 um clear of
its neighbours with an I/O filler between and counts the spare groups and
revision pairs, and that check's failing cases)
runs `signoff run --early` on the placed database, and shows that the timing
triage fails on its bad inputs (`make test-timing-triage`) and that the
metal-only ECO stage's connection check finds split and unreached nets
(`make test-metal-eco-pieces`, a few seconds). It took 16 to
33 minutes, depending on the machine's load (17.3 minutes at commit dbd8a58
on an idle machine, 22.8 minutes at c0f43b7 beside a flow run, 20.4 minutes
at be3bbf5 beside sign-off runs, 18.3 minutes and 6 of 6 steps at 9e80d44,
18.9 minutes at 14348fc, 17.2 minutes at b86965c and 13.8 minutes at
9d81d47, from a clean clone with an empty HOME, beside
flow and sign-off runs).

`make signoff` rebuilds the chip to GDS (`make eco`, then `make finish-gds`
for the seal ring and fill), writes the hand-off views (`make views`), runs
`signoff run signoff/cru_chip.toml` with every check, with the scan checks
and their failing cases beside it, and then the post-route checks and their
failing cases. It took 4 h 0 min on 8 threads (r10), before the kit's extra
DRC rules were turned on, and 6 h 25 min with them (r12).
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

| Target | Check |
|---|---|
| `make check-floorplan-routed` | floorplan, chains, every spare group's cells, ties and places, the 16 revision pairs, in the routed database |
| `make check-utilization` | core utilization within 50 to 56 %, with the spare group count and area |
| `make rehearsal` | the ECO rehearsal on the released database: the rehearsal RTL's synthesis, `make rehearsal-nets`, and `make metal-eco` with `eco/rehearsal.toml` up to Metal4 (variant `rehearsal_eco`, which `signoff/cru_chip_rehearsal.toml` reads) |
| `make bench-rehearsal` | the ECO rehearsal's bench runs in the rehearsal and product builds (Icarus) |
| `make rehearsal-nets` | the meaning, connections and fanout of each existing net that `eco/rehearsal.toml` reads, on the base netlist |
| `make gatesim-rehearsal` | the rehearsal bench's `rehearsal` and `spi` runs on the rehearsal's ECO netlist (Icarus, cell delays) |
| `make scan-chains` | chain ports, order, lengths within 5 %, lockups, synchronizer ends |
| `make scan-shift` | patterns flushed through every chain of the netlist (Icarus) |
| `make four-state` | no control output unknown after reset (Icarus, netlist and RTL) |
| `make check-pair-skew` | tributary data to clock skew into 10 pF, slow and fast |
| `make check-read-capture` | capture distance and nothing but flow buffers at the macro pins |
| `make check-em-dc` | DC electromigration of the grid from the sign-off currents |
| `make check-ir-bist` | static IR drop with every bank accessed each cycle |
| `make check-signal-layers` | signal wires on Metal5 and below, ports above it only on bond pads |
| `make check-bond-list` | the integration notes' bond list and ball map against the pad ring |
| `make density-map` | metal coverage by region and 800 um window on the sealed GDS |
| `make test-post-route`, `make test-scan-*`, `make test-finish`, `make test-timing-triage`, `make test-density-map`, `make test-timing-report`, `make test-ir-report`, `make test-rehearsal-nets`, `make test-gatesim-rehearsal`, `make test-metal-eco-pieces` | each check or report fails on its bad input |

Reports: `make timing-triage` (a sign-off run's endpoints by unit, clock pair
and path kind, per mode and corner), `make clock-report` (clock arrival at
the macros against their pin and capture registers, insertion and skew per
clock and corner, hold buffers by endpoint class), `make timing-report
RUN=...` and `make ir-report RUN=...` (the generated `doc/timing_report.rst`
and `doc/ir_report.rst` with its drop maps), and `make routed-image` (the
picture above).

Other targets: `make cases` (regenerate the cases), `make bench`, `make place`,
`make route`, `make eco`, `make placed-report`, `make cts-report`,
`make grt-report`, `make views` (GDS, LEF, Liberty per corner, netlists,
SPEF per corner, SDC per mode, in `build/views`) and `make commit-views`
(copies the LEF, Liberty and SDC into `views/`, which sign-off's rebuilt
check compares with `build/views`).
Stages are redone when their inputs' content changes: `scripts/restore_dates.py`
gives unchanged sources their recorded dates in a new checkout.

## Tools

The project needs the installed sign-off command `signoff` (its configuration
is `signoff/cru_chip.toml`, which includes the locked
`signoff/cru_chip.limits.toml`), OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Python 3.11, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT`), and Icarus Verilog for the scan and four-state
simulations. Only `SIGNOFF PASS` from `signoff` counts as signed off. Its
routing check counts the 54 signal ports, which lie on the kit's bond pads
on TopMetal2, as signal nets above Metal5. That item stays open as a fault
of the command (a `tool:` row in `signoff/pending`; signoff 1.6d, tried
again on r09's database, in r10 and in r12, counts the same 54), and
`make check-signal-layers` stands in for it. The
chip is one flat level, so the sign-off run of `cru_chip` is its flat timing.
