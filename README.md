# frauenfeld-cru

frauenfeld-cru is a 16-channel E1/T1 desynchronizer and clock recovery chip in
IHP SG13G2. A modem interface with a clock-crossing FIFO feeds a deframer that
aligns and descrambles the radio frame's TDM container. An elastic store of
eight 1024x32 SRAM banks holds 8 ms of E1 per channel, and a DPLL with one
shared PI filter steers 16 NCOs that drive the tributary clock and data pins.
The core runs at 100 MHz. Configuration, counters and the memory BIST are
reached over SPI. The chip is one flat level, `cru_chip`, with its pad ring
(76 pads), so the sign-off run of `cru_chip` is its flat timing.

![Placed cru_chip](runs/cru_chip_placed.png)

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`);
bench figures are from `signoff run --only design,bench,mutants` at commit
e4c489f. Placement timing is under the flow's estimated parasitics. Nothing
has been routed in detail yet, so the chip is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Modem bytes per modem clock, valid held high | at least 1.0 | 1.0 | bench, +test=workload |
| BIST cycles, all eight banks | at most 12,000 | 10,309 | bench, +test=bist |
| Bench runs passing | all | 10 of 10 | bench |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | bench mutants |
| Setup WNS at placement, slow, func and bist | no worse than -0.5 ns | +0.34 ns, TNS 0 | r03 |
| Setup at placement, slow, shift (40 ns) | met | +12.2 ns | r03 |
| Core utilization | 50 to 56 % | 51.6 % placed, 54.3 % after the trial tree (provisional 1.3 mm core) | r03 |
| Cells at first synthesis, ACC_WIDTH 32 | about 31,000 | 39,862 (37,034 logic without buffers) | r01 |
| Scan chains | 4, within 5 % | 1,829 to 1,830 flops each, 5 lockup latches | r03 |
| Setup and hold after routing, every mode and corner | met | not run | |
| Static IR drop, DRC, LVS, seal ring, fill | kit rules, 3 % | not run | |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated
cases, the complete RTL at full size, the self-checking testbench, the
constraints of the three modes, and the flow through placement with the
designed floorplan, pad ring, power grid, pin-edge regions and stitched scan
chains. ACC_WIDTH is 28, the width nearest the cell estimate; the placement
figures below are from runs at 32. Open items are listed in `signoff/pending` with their figures; clock
tree, routing, GDS, sign-off of every mode, coverage and RTL freeze are the
next work.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/cru_chip.toml --only lock,design,bench,mutants`,
checks that `tests/cases` are current (`python3 model/make_cases.py --check`),
takes the flow through placement with its checks (`make ci-flow`: every mode's
constraints on the placed design, the floorplan and scan check
`scripts/check_floorplan.py` and that check's own failing case) and runs
`signoff run --early` on the placed database.

Other targets: `make cases` (regenerate the cases), `make bench`, `make place`,
`make placed-report`.

## Tools

The project needs the installed sign-off command `signoff` (its configuration
is `signoff/cru_chip.toml`, which includes the locked
`signoff/cru_chip.limits.toml`), OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Python 3.11, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT`). Only `SIGNOFF PASS` from `signoff` counts as signed
off.
