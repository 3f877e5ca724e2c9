# frauenfeld-cru

frauenfeld-cru is a 16-channel E1/T1 desynchronizer and clock recovery chip in
IHP SG13G2. A modem interface with a clock-crossing FIFO feeds a deframer that
aligns and descrambles the radio frame's TDM container. An elastic store of
eight 1024x32 SRAM banks holds 8 ms of E1 per channel, and a DPLL with one
shared PI filter steers 16 NCOs that drive the tributary clock and data pins.
The core runs at 100 MHz. Configuration, counters and the memory BIST are
reached over SPI. The chip is one flat level, `cru_chip`, with its pad ring
(76 pads), so the sign-off run of `cru_chip` is its flat timing.

![Routed cru_chip, r05 after the ECO stage (flow/layout_image.py)](runs/cru_chip_routed.png)

## Status

The chip is not signed off. It has been routed and repaired (run r05 and its
ECO stage), and sign-off timing is met in every mode at the slow, typical and
fast corners. The remaining misses are listed in `signoff/pending` with their
figures: slew and capacitance on the unbuffered test nets, router markers
from patches that the ECO stage dropped, the bond-pad ports on TopMetal2, DRC
of a GDS without its seal ring and fill, and the record of a whole run.
Gate-level simulation, equivalence, the RTL match, structure, crossings and
LVS passed on the r05 base database before the ECO stage, and were not
repeated on the ECO database.

RTL freeze: the RTL has been frozen at commit 08a70f2 (ACC_WIDTH = 28). The
routed runs r04 and r05 asked for no RTL change, since their misses are met
by the flow (buffering of long nets, repair margins), and every later change
is in the flow, the constraints and the checks.

From the cell area of r05 after the ECO stage (873,236 um2 of standard cells
and 1,121,462 um2 of macros), a core 2,835 um high lies in the 50 to 56 %
window for widths from 1,256.5 to 1,407.2 um. The present core of 1,299.84 um
gives 54.13 %, so the die outline stays 2,020 x 3,560 um (7,191,200 um2).

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`).
Bench figures are from `signoff run --only lock,design,bench,mutants,coverage`
(CI at commit 320fa9a). Sign-off figures are from partial runs
(`signoff run --only ...`) on the r05 databases; no whole run has been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Modem bytes per modem clock, valid held high | at least 1.0 | 1.0 | bench, +test=workload |
| BIST cycles, all eight banks | at most 12,000 | 10,309 | bench, +test=bist |
| Bench runs passing | all | 12 of 12 | bench |
| Coverage, lines / branches | 90 % / 90 % | 99.4 % / 98.9 % | bench coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | bench mutants |
| Setup after routing, every mode and corner | met | met: +0.109 ns (func and bist, slow), +12.17 ns (shift, slow) | r05 ECO, sign-off timing |
| Hold, recovery and removal, every mode and corner | met | met: hold +0.047 ns (fast), recovery +0.99 ns, removal +0.40 ns (shift, slow) | r05 ECO, sign-off timing |
| Slew and capacitance | Liberty limits | not met: 553 pins over slew (the test_mode and scan_en nets, up to 7.1 ns against 2.5 ns), 13 over capacitance (361 fF against 300 fF) | r05 ECO, sign-off electrical |
| Core utilization | 50 to 56 % | 54.13 % (core 1,299.84 x 2,835 um) | r05 ECO |
| Scan chains | 4, within 5 % | 1,760 to 1,761 flops, 0.06 % spread, 5 lockup latches | r05 ECO, `make scan-chains` |
| Control outputs known after reset (four-state) | all | all, netlist and RTL | r05 ECO, `make four-state` |
| Read capture within 50 um of the pin edge | all banks | 26.4 to 42.7 um | r05 ECO, `make check-read-capture` |
| Tributary data to clock skew into 10 pF | at most 2 ns | 1.484 ns slow (tributary 8), 0.779 ns fast (tributary 12) | r05 ECO, `make check-pair-skew` on sign-off's parasitics |
| Scan shift through every chain | unchanged pattern out | 11 of 11 checks, alternating and random patterns | r05 ECO netlist, `make scan-shift` |
| LVS | clean | clean (routed GDS without seal ring and fill) | r05 base |
| Router markers after routing | none | 9,490 minimum-area and 3 spacing markers in the ECO database (patches dropped by extraction before the write, fixed in flow/eco.tcl, not rerun) | r05 ECO, sign-off routing |
| DRC | clean | not finished (kit deck with extra rules on the r05 base GDS, over an hour) | r05 base |
| Static IR drop, workload | at most 3 % | 0.27 % (3.2 mV) at 52.1 mW | r05 ECO, sign-off ir and power |
| DC electromigration of the grid, workload currents | at most the LEF's limits | worst 0.203 of the limit | r05 ECO, `make check-em-dc` |
| Static IR drop during BIST, every bank written each cycle | at most 3 % | 1.30 % (15.5 mV) at 130.3 mW; logic activity 0.10 assumed, typical corner, an estimate | r05 ECO, `make check-ir-bist` |
| Cells at first synthesis | about 31,000 | 39,265 | r05 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated
cases, the complete RTL at full size, the self-checking testbench with its
twelve runs, the constraints of the three modes, and the flow from synthesis
through detailed routing and an ECO stage, with the designed floorplan, pad
ring, power grid, pin-edge regions and stitched scan chains. The project's
own checks are written, each with a failing case.

Open, with figures in `signoff/pending`: slew and capacitance after routing,
router markers, the seal ring and metal fill in the GDS, DRC of the finished
GDS, a whole sign-off run and its record, and the hand-off views of the final
database. `make signoff` has not yet been run end to end from a clean
checkout. The seal ring and fill (`make finish-gds`, about 20 minutes on one
thread) passed the kit's density rules only on a GDS streamed from the placed
database (Activ 35.8 % against a 35 % minimum, GatPoly 16.6 %, Metal1 to
Metal5 38 to 53 %), and were not run on the routed chip in this session.
No supply pad abuts another pad in the present pad ring: every gap holds an
I/O filler.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/cru_chip.toml --only lock,design,bench,mutants,coverage`,
checks that `tests/cases` are current (`python3 model/make_cases.py --check`),
takes the flow through placement with its checks (`make ci-flow`: every mode's
constraints on the placed design, the floorplan and scan check
`scripts/check_floorplan.py`, which also holds every supply pad 1 um clear of
its neighbours with an I/O filler between, and that check's failing cases)
and runs `signoff run --early` on the placed database. It took 18 to 33
minutes, depending on the machine's load.

`make signoff` rebuilds the chip to GDS (`make eco`, then `make finish-gds`
for the seal ring and fill), runs `signoff run signoff/cru_chip.toml` with
every check, and then the project's own checks and their failing cases.
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

| Target | Check |
|---|---|
| `make check-utilization` | core utilization within 50 to 56 % |
| `make scan-chains` | chain ports, order, lengths within 5 %, lockups, synchronizer ends |
| `make scan-shift` | patterns flushed through every chain of the netlist (Icarus) |
| `make four-state` | no control output unknown after reset (Icarus, netlist and RTL) |
| `make check-pair-skew` | tributary data to clock skew into 10 pF, slow and fast |
| `make check-read-capture` | capture distance and nothing but flow buffers at the macro pins |
| `make check-em-dc` | DC electromigration of the grid from the sign-off currents |
| `make check-ir-bist` | static IR drop with every bank accessed each cycle |
| `make check-signal-layers` | signal wires on Metal5 and below, ports above it only on bond pads |
| `make test-post-route`, `make test-scan-*`, `make test-finish` | each check fails on its bad input |

Other targets: `make cases` (regenerate the cases), `make bench`, `make place`,
`make route`, `make eco`, `make placed-report`, `make cts-report`,
`make grt-report`, `make views` (LEF, Liberty per corner, netlist, SPEF, SDC).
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
of the command (a `tool:` row in `signoff/pending`), and
`make check-signal-layers` stands in for it. The
chip is one flat level, so the sign-off run of `cru_chip` is its flat timing.
