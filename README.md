# Plumbago-FJC

Plumbago-FJC is a 48-sample-parallel Farrow jitter corrector for one polarization of a 400G
coherent DSP, built as an ASAP7 hard macro at 1.475 GHz. Each core cycle it takes 48 complex
8-bit samples, gives each sample its own delay (the timing-recovery word plus its entry in a
measured jitter sequence held in eight table macros), interpolates with a cubic Lagrange Farrow
structure and delivers 48 complex 10-bit results, 70.8 GS/s. Sixteen copies of one hardened tile
(three samples each) form two folded rows of eight, and the top holds the table, delay formation
and APB3 registers at the west end. Release 1.3 is a 1.6 GHz grade with the same function,
outline and pins, and release 1.4 (`fjc_top_long`) a derivative with a 256-row table. Release
1.5 mends four faults at the resets of the APB registers and the crossings in all three tops,
which were laid out again.

<img src="doc/fjc_top_eco_layout.png" width="600" alt="Routed block top: the top region at the west end, sixteen tiles in two rows">

The routed block top of release 1.5 (run eco-r02, `make readme-picture-eco`).

## Targets and results

Figures are from the whole sign-off runs of release 1.0's tile and top (tile-r05, layout commit
e6b601c; top-r06, layout commit 90b4f05), of the grade's tile (fast-r01, stage scripts of commit
b2c21ee), and of release 1.5's three tops, laid out and signed off with `--record` from the
sources of commit a820c42 (runs eco-r02, fast-r02 and long-r03, record `runs/resets-r01.rst`),
and from the project's own scripts on the same layouts. Every figure was confirmed by the
clean-clone release runs of e9c4f5e and c19fd25 (records `runs/release-1.5.rst`, `runs/lp-r04.rst`). Figures through
the table macros rest on their typical-only view and are estimates (E). Releases are named by
commit: 1.0 is 0b01354, 1.1 is 35f7454, 1.2 is b482751, 1.3 is ccbcfb6, 1.4 is 2a8273c and 1.5 is e9c4f5e. The figures of releases 1.1, 1.3 and 1.4 are in their release notes.

| Target | Limit | 1.0: fjc_tile / fjc_top, 1.475 GHz | 1.5: block top (fjc_top_eco) | 1.5: grade, fjc_tile_fast / fjc_top_fast, 1.6 GHz | 1.5: fjc_top_long |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS / PASS (tile-r05 / top-r06) | PASS (eco-r02) | PASS / PASS (fast-r01 / fast-r02) | PASS (long-r03) |
| Core clock at SS | 1.475 or 1.6 GHz | 677.9 ps | 677.9 ps | 625 ps | 677.9 ps |
| Setup WNS at SS | >= 0 | +16.4 / +16.1 ps | +34.9 ps | +9.4 / +14.5 ps | +31.2 ps |
| Hold WNS at FF | >= 0 | +8.4 / +6.5 ps | +5.1 ps | +4.1 / +3.1 ps | +6.9 ps |
| Power at the workload, TT | none | 16.81 mW / 331.6 mW E | 332.14 mW E | 18.73 mW / 365.84 mW E | 382.94 mW E |
| Static IR drop | 0.5% tile, 1.5% top | 0.39% / 1.30% E | 1.23% E | 0.35% / 1.30% E | 1.29% E |
| Utilization, routed | 68% / 62%, +/- 3 | 67.7% / 64.87% | 64.87% | 68.31% / 64.21% | 32.67% against its own 31% +/- 3 |
| SLVT share | <= 28% | 6.2% / 11.6% | 13.68% | 8.63% / 9.11% | 7.67% |
| Cells at synthesis | about 20,000 / 16,000 | 12,610 / 7,881 | 7,487 | 12,712 / 7,554 | 7,543 |
| Die area | <= 3,500 / 72,400 um2 | 3,467.6 / 72,160.7 um2 | 72,160.7 um2 | 3,467.6 / 72,160.7 um2 | 77,625.1 um2, goal <= 77,700 |
| Latency | <= 14 cycles, equal | 13 | 13 | 13 | 13 |
| Throughput | 48 samples a cycle | 48, 70.8 GS/s | 48, 70.8 GS/s | 48, 76.8 GS/s | 48, 70.8 GS/s |
| Insertion delay, SS (flat) | <= 650 ps | 349.6 to 427.9 ps | 351.8 to 428.5 ps | 363.4 to 441.7 ps | 362.0 to 451.9 ps |
| Misaligned pins | 0 | 0 of 4,974 | 0 of 4,974 | 0 of 4,974 | 0 of 4,974 |

Release 1.2 (power recovery in the tile) has no column because it is not signed off. Its tile
and top read SIGNOFF OPEN on the power goal, 16.23 mW per tile against 15.13 mW after three
attempts (runs lp-r01 to lp-r03). Its top is release 1.5's block top layout with 32 hold buffers
in front of ADC tile pins, so that its flat timing keeps the block top's margins (run lp-r04). The release
notes are [1.0](doc/release-1.0.rst), [1.1](doc/release-1.1.rst), [1.2](doc/release-1.2.rst),
[1.3](doc/release-1.3.rst), [1.4](doc/release-1.4.rst) and [1.5](doc/release-1.5.rst), and the
integration notes [doc/integration.rst](doc/integration.rst).

## Closed and open

Closed:
- Releases 1.0, 1.3 and 1.5 pass the whole sign-off with the release bars in a clean-clone
  `make release` of c19fd25, which completed with its hand-off (record lp-r04): release 1.5's
  three tops (runs eco-r02, fast-r02, long-r03) and the two tiles that they use. Release 1.0's
  top keeps its locked RTL.
- The four reset faults are mended in every later top, each with a bench test or, for the
  macros' write enable, the crossing report, that fails before the mend (record resets-r01).
- Scan capture pulses one clock at a time, as the shift-mode constraints assume; the
  integration notes and the hand-off constraints state it, and the scan simulation does it.
- The project's own scripts pass on every signed-off top (flat timing, boundary classes, scan
  shift, reset, equivalence, floorplan, pin orders), and coverage is 100% of lines and branches.
- Release 1.2's top keeps the block top's flat margins (`check-margins-lp`): worst hold 5.1 ps
  against 3.3 ps, after an ECO that buffers the 32 tile pins under 5 ps (run lp-r04).

Open:
- Release 1.2's power goal, listed in `signoff/pending`, and the top's levels check that follows it.
- Every figure through the table macros is an estimate, since their view is typical-only.
- Hold is thin: +5.1 ps at the block top, +3.1 ps at the grade's top and +4.1 ps at its tile,
  +6.9 ps at the derivative, and in flat timing +3.3 ps (block) and +1.6 ps (derivative) from
  top inputs.
- The utilization of the block top, 64.87%, is 0.13 points inside its window.
- The sign-off deck checks a sample of the top's windows in each run.
- A core reset of one edge under `test_mode` can leave a stale table row that sets SAT_SEEN (EC-8).
- A mutant of the APB error flag outside the access phase survives in the control-logic draws;
  APB3 gives PSLVERR no meaning there, so no test can see it.

## Building and testing

The test command is `make ci`, which `.ci/run` runs once it has found the installed tools. It
runs the reference models, the testbenches and mutants, every level through routing, early
sign-off, the floorplan checks, the pin orders and equivalence of the final netlists. To keep CI
near 30 minutes, the mutants of the block top and the grade's top (about six minutes each) run
in their whole sign-off only; CI runs the tile's and the derivative's, whose APB and crossing
logic is the same as theirs.

Release 1.1's ECO in metal (`flow/top/eco.tcl`) and its saturation flag timing
(`scripts/sat_flag_timing.tcl`) stay in the tree but are no longer built, since release 1.5 lays
the block top out from synthesis. They run at commit b298917 (`make fjc_top_eco-final
sat-flag-timing`).

The project needs the installed sign-off command `signoff` (see `signoff help`), which is
configured in `signoff/` for each level.

| Command | Result |
|---|---|
| `make layout` | every level from synthesis to its final database and GDS |
| `make signoff` | every level rebuilt, its whole sign-off, then the own scripts (`make own`) |
| `make release` | `make signoff` with the release bars (`--release`), then `make handoff` |
| `make handoff` | each level's views, constraints and pin order in `build/handoff/`, with checksums |

`build/` should be a link to a folder outside the checkout. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).
