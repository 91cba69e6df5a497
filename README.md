# Plumbago-FJC

Plumbago-FJC is a 48-sample-parallel Farrow jitter corrector for one polarization of a 400G
coherent DSP, built as an ASAP7 hard macro at 1.475 GHz. Each core cycle it takes 48 complex
8-bit samples, gives each sample its own delay (the timing-recovery word plus its entry in a
measured jitter sequence held in eight table macros), interpolates with a cubic Lagrange Farrow
structure and delivers 48 complex 10-bit results, 70.8 GS/s. Sixteen copies of one hardened tile
(three samples each) form two folded rows of eight, and the top holds the table, delay formation
and APB3 registers at the west end. Release 1.3 is a 1.6 GHz grade with the same function,
outline and pins, and release 1.4 (`fjc_top_long`) a derivative with a 256-row table.

<img src="doc/fjc_top_layout.png" width="600" alt="Routed top: the top region at the west end, sixteen tiles in two rows">

The routed top of release 1.0 (run top-r06, `make readme-picture`), which release 1.1 keeps.

## Targets and results

Figures are from the whole sign-off runs of the tile (tile-r05, layout commit e6b601c), the top
(top-r06, layout commit 90b4f05) and the ECO top (eco-r01, ECO script of commit 753b133 on the
top of top-r06), confirmed by the clean-clone release run of 35f7454, and from the project's own
scripts on the same layouts. The 1.6 GHz grade's are from the whole sign-off runs of run fast-r01
(stage scripts of commit b2c21ee, with `--record`), confirmed by the clean-clone release run of
ccbcfb6. The long-table derivative's are from run long-r02 (stage scripts of commit 4e8960f, sign-off
with `--record` at commit 59f93a0), confirmed by the clean-clone release run of 2a8273c. Figures
through the table macros rest on their typical-only view and are estimates (E). Releases are named
by commit: 1.0 is 0b01354, 1.1 is 35f7454, 1.2 is b482751, 1.3 is ccbcfb6 and 1.4 is 2a8273c.

| Target | Limit | 1.0: fjc_tile / fjc_top, 1.475 GHz | 1.1: fjc_top_eco | 1.3: fjc_tile_fast / fjc_top_fast, 1.6 GHz | fjc_top_long (release 1.4) |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS / PASS (tile-r05 / top-r06) | PASS (eco-r01) | PASS / PASS (fast-r01) | PASS, top with the 1.0 tile (long-r02) |
| Core clock at SS | 1.475 or 1.6 GHz | 677.9 ps (tile-r05 / top-r06) | 677.9 ps (eco-r01) | 625 ps (fast-r01) | 677.9 ps (long-r02) |
| Setup WNS at SS | >= 0 | +16.4 / +16.1 ps (tile-r05 / top-r06) | +16.1 ps (eco-r01) | +9.4 / +15.5 ps (fast-r01) | +33.9 ps (long-r02) |
| Hold WNS at FF | >= 0 | +8.4 / +6.5 ps (tile-r05 / top-r06) | +6.5 ps (eco-r01) | +4.1 / +2.9 ps (fast-r01) | +4.4 ps (long-r02) |
| Power at the workload, TT | none | 16.81 mW / 331.6 mW E (tile-r05 / top-r06) | 331.6 mW E (eco-r01) | 18.73 mW / 365.9 mW E (fast-r01) | 382.98 mW E (long-r02) |
| Static IR drop | 0.5% tile, 1.5% top | 0.39% / 1.30% E (tile-r05 / top-r06) | 1.30% E (eco-r01) | 0.35% / 1.36% E (fast-r01) | 1.29% E (long-r02) |
| Utilization, routed | 68% / 62%, +/- 3 | 67.7% / 64.87% (tile-r05 / top-r06) | 64.87% (eco-r01) | 68.31% / 64.22% (fast-r01) | 32.50% against its own 31% +/- 3 (long-r02) |
| SLVT share | <= 28% | 6.2% / 11.6% (tile-r05 / top-r06) | 11.6% (eco-r01) | 8.63% / 7.10% (fast-r01) | 8.82% (long-r02) |
| Cells at synthesis | about 20,000 / 16,000 | 12,610 / 7,881 (tile-r05 / top-r06) | none added, removed, resized or moved (eco-r01) | 12,712 / 7,724 (fast-r01) | 7,481 (long-r02) |
| Die area | <= 3,500 / 72,400 um2 | 3,467.6 / 72,160.7 um2 (tile-r05 / top-r06) | 72,160.7 um2 (eco-r01) | 3,467.6 / 72,160.7 um2 (fast-r01) | 77,625.1 um2, goal <= 77,700 (long-r02) |
| Latency | <= 14 cycles, equal | 13 (top-r06) | 13 (eco-r01) | 13 (fast-r01) | 13 (long-r02) |
| Throughput | 48 samples a cycle | 48, 70.8 GS/s (top-r06) | 48 (eco-r01) | 48, 76.8 GS/s (fast-r01) | 48, 70.8 GS/s (long-r02) |
| Insertion delay, SS (flat) | <= 650 ps | 349.6 to 427.9 ps (top-r06) | 349.6 to 427.9 ps (eco-r01) | 357.3 to 433.3 ps (fast-r01) | 364.7 to 443.2 ps (long-r02) |
| Misaligned pins | 0 | 0 of 4,974 (top-r06) | 0 (eco-r01) | 0 of 4,974 (fast-r01) | 0 of 4,974 (long-r02) |

Release 1.2 (power recovery in the tile) has no column because it is not signed off. Its tile
and top read SIGNOFF OPEN on the power goal, 16.23 mW per tile against 15.13 mW after three
attempts (runs lp-r01 to lp-r03). The release notes are [1.0](doc/release-1.0.rst),
[1.1](doc/release-1.1.rst), [1.2](doc/release-1.2.rst), [1.3](doc/release-1.3.rst) and
[1.4](doc/release-1.4.rst), and the integration notes [doc/integration.rst](doc/integration.rst).

## Closed and open

Closed:
- Releases 1.0, 1.1, 1.3 and 1.4 (the long-table derivative) pass the whole sign-off with the release bars in a clean-clone `make release` (record release-1.4).
- The project's own scripts pass on every top (flat timing, boundary classes, scan shift, reset, equivalence, floorplan, pin orders).
- Coverage is 100% of lines and branches, and the mutant check catches 30 of 30 at both levels of release 1.0, on the ECO and on the derivative, whose control-logic draw leaves one survivor (below).
- The plan of every release was reviewed before its sign-off (review table).

Open:
- Release 1.2's power goal, listed in `signoff/pending`, and the top's levels check that follows it.
- Every figure through the table macros is an estimate, since their view is typical-only.
- Hold is thin: +6.5 ps at the top of releases 1.0 and 1.1, +2.9 ps and +4.1 ps at the grade's top and tile, +4.4 ps at the derivative.
- The utilization of release 1.0's top, 64.87%, is 0.13 points inside its window.
- The sign-off deck checks 154 of the top's 770 windows a run.
- A core reset of one edge under `test_mode` can leave a stale table row that sets SAT_SEEN (EC-8).
- A mutant of the APB error flag outside the access phase survives in the derivative's sign-off; APB3 gives PSLVERR no meaning there, so no test can see it.

## Building and testing

The test command is `make ci`, which `.ci/run` runs once it has found the installed tools. It
runs the reference models, the testbenches and mutants, every level through routing, early
sign-off, the floorplan checks, the pin orders and equivalence of the final netlists. The block
top's mutants (about six minutes) left CI with release 1.4 to keep it near 30 minutes, since
that RTL has not changed since release 1.0; they run in its whole sign-off.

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
