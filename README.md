# Tineola-VRF

Tineola-VRF is the vector register file of one server CPU core: 256
physical registers of 512 bits, built in ASAP7 for two speed grades at the
SS corner, 850 MHz and 950 MHz, from one layout. Four copies of the
hardened lane bank `lane_bank` (one 128-bit lane of every register, 24
two-port SRAM macros each) sit 2x2 around a spine in the top level `vrf`,
which holds the scheduler ports, the cross-lane dword permute, the L2 fill
bus pipeline and an APB register block on its own clock.

The specification is in `doc/` (the Tineola-VRF Interface Specification,
Implementation Plan, Design Review, Protocol Models and Integration Notes).
Run records are in `runs/`. The tools, their versions and which tool runs
each step are listed in `tools/README.rst`.

## Targets and measured results

Release 1.8 is one new layout of both levels, built to the 950 MHz
constraints and signed off at both grades: `lane_bank` and `vrf` at
850 MHz, `lane_bank_950` and `vrf_950` at 950 MHz (Implementation Plan,
section 12). The table gives each target of the specification at each
grade with the figure measured by run 041, built from a clean checkout of
commit 22c771c.

The register file macros have a typical Liberty view only. Their delays
and their setup and hold checks are scaled at each corner by factors taken
from the kit's standard cells (Implementation Plan, section 3.1: at SS
delays 0.90 early and 1.60 late and checks 1.60, at FF 0.665, 1.10 and
1.10). The setup and hold figures below include paths to and from the
macros and are therefore estimates: the macros' corner timing rests on
these factors and is not checked on a corner view of the macro.

| Target | Specification | 850 MHz | 950 MHz | Run |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns), 950 MHz (1.052 ns) | setup slack (estimate): lane bank +58.6 ps, top +194.1 ps, flat +199.5 ps | (estimate) lane bank +26.0 ps, top +70.1 ps, flat +75.5 ps | 041 |
| Hold at SS and FF, uncertainty 8 ps | met | (estimate) at FF: lane bank +6.6 ps, top +9.5 ps, flat +6.7 ps; at SS: +23.5 and +28.1 ps | (estimate) the same as at 850 MHz | 041 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | the same | 041 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 9.7 ps, of the lane bank's side 7.7 ps (both hold at FF), in all four placements, both corners and modes | the same; least setup room of the lane bank's side 8.7 ps | 041 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 8, 4, 1 (bench at 1.052 ns) | 041 |
| Vt mix | SLVT at most 35% of the cells of each level | lane bank 10.4 %, top 0.3 %; no SLVT flop, clock gate or clock buffer | the same layout | 041 |
| Scan chains | at most 600 flops a chain | longest 528 flops (lane bank 8 chains, top 37) | the same layout | 041 |
| Lane bank utilization | 53 % (outline fixed at RTL freeze) | 52.1 %, spares included | the same layout | 041 |
| Channels between lane banks | at most 12 um | 11.592 um | the same layout | 041 |
| Port register spread | at most 30 ps | 20.7 ps at SS, 22.9 ps at FF | the same layout | 041 |
| Static IR drop, lane bank | 0.7 % at 850 MHz, 0.75 % at 950 MHz | sign-off command, macros at the model's power: 0.64 % VDD, 0.63 % VSS | 0.71 %, 0.70 % | 041 |
| Static IR drop, top | 1.8 % with each lane bank at 60 mW; 1.75 % at 68 mW | 1.35 % VDD, 1.31 % VSS | 1.52 % VDD, 1.47 % VSS | 041 |
| Static IR drop, summed | 2.5 %, macros at 1.5 mW (850 MHz) and 1.68 mW (950 MHz) | 1.654 % VDD, 1.620 % VSS (top from sign-off, lane bank from the own check) | 1.856 % VDD, 1.819 % VSS | 041 |
| Lane bank's own cells in the workload | 24.0 mW at 850 MHz (26.8 mW at 950 MHz) | 20.6 mW | 23.0 mW | 041 |
| Lane bank size | about 27,000 cells, 24 macros | 16,934 synthesized cells, 24 macros | the same | 041 |
| Whole block | about 125,000 cells, 96 macros | 76,790 synthesized cells over both levels, 96 macros | the same | 041 |

## Release 1.8

Release 1.8 was built and checked by run 041 (`runs/041-release-1.8.rst`):
`make signoff-timed` from a clean checkout of commit 22c771c, which builds
both levels at 950 MHz and signs off `lane_bank`, `vrf`, `lane_bank_950`
and `vrf_950` on the same layout, with the project checks at both grades;
then `signoff run signoff/NAME.toml --release` for the four, `make
check-faults` and `make handoff`. Every figure above comes from that run.
All four sign-offs give SIGNOFF PASS, also under `--release`, and the
eight project checks pass at both grades. The testbench files that the lock
holds (`tb/pending`, the bounds and X-check benches) and the reference
model equal the locked copies, and nothing is open.

![Top level after routing, spare groups marked](runs/vrf_routed.png)

![Lane bank after routing, spare groups marked](runs/lane_bank_routed.png)

Changes from release 1.7:

- power-up: each side of the configuration and error record handshakes
  sees the other domain's reset through a synchronizer of its own, and
  takes and acknowledges a request only once that domain has been reset,
  so either clock may be stopped while its own reset is low (Interface
  Specification, section 6.2); the testbench's power-up runs (`make test`,
  and an extra bench of `vrf` and `vrf_950` in `signoff/vrf_power_up.toml`)
  fail on release 1.7 and pass on this release;
- the register file macros' delays and setup and hold checks take corner
  factors derived from the kit's spread (`constraints/grade.sdc`), in
  place of a 10% delay derate and unscaled checks;
- the `err_` budget moved 40 ps toward the lane bank, after flat timing of
  the first layout with the new factors (run 040);
- the Interface Specification states when `pclk` must run across a core
  reset, the configuration latency in `pclk` cycles, the cycle of the
  injection inputs, which record carries a lane report, the `nfull` load at
  the end of initialization, the lane bank's reset length and which lane
  bank outputs are qualified.

Closed:

- function: testbench (twelve design runs and twelve power-up runs),
  coverage, gate-level runs, mutants and the throughput goals, the bench
  also at the 950 MHz period;
- timing of both levels and flat at SS and FF in both modes at both
  grades (estimates wherever a path meets a macro), both sides of every
  crossing within its share, the port register spread, the reset paths;
- clocks, electrical rules, routing, DRC, LVS, equivalence, structure and
  crossings; the scan shift of every chain; the landing and feed points;
  the Vt mix and the chain length;
- power and static drop at both levels and both grades, and the summed
  drop;
- `make check-faults`: each of the fourteen project check cases fails on
  its damaged input and passes on the good one, on the release build (run
  041, section 2);
- the hand-off at both grades: 32 files, one GDS, LEF and netlist of each
  level and a folder of views for each grade, checked against the four
  sign-off runs, with the lane bank's timing models marked as estimates
  (run 041, section 2);
- CI within 20 minutes: 794 s on a clean checkout of 4f87d1c with `HOME`
  unset, on an otherwise idle machine (run 041, section 9).

Open: nothing fails. Noted, not failing:

- the macros' corner timing is not checked on a corner view, since the kit
  has none; it rests on the corner factors above;
- the power-up runs are an extra bench of the sign-off command, which
  counts them for coverage and mutants but not at a release, since a
  design's bench takes twelve runs;
- the top's hold buffers rose to 1,531 (release 1.7: 1,366), within the
  plan's bound of 1,828; the lane bank's fell to 680, within its bound of
  855, which release 1.7 missed;
- global routing of the top ends with overflow at the crossing of the
  spine and the channel, which detailed routing closes, as in every
  release;
- the reference model keeps pending errors as one saturating count, where
  the Interface Specification, section 5.5, saturates each record; the
  model is locked, and the bench hands it the two records of Design Review
  finding 53's case;
- finding 57 and the handshakes' reset views rest on static timing and RTL
  simulation; no timed simulation was run;
- the sign-off draw of this release left survivors in both levels (run
  041, section 3);
- no metal-only fix was made, so the rule that a fix is signed off at both
  grades (finding 77) is untried.

Earlier releases rebuild from their own commits with `make signoff` there:
release 1.7 from d2398f0, release 1.6 (the metal-only `OVF` fix on release
1.5's top) from 16714e4, and releases 1.5, 1.4 and 1.3 from c597a9c,
147c49d and 1857e5e, each against the testbench of its own time, so
today's lock check fails on releases 1.6 and older. The ECO machinery
(`make eco-test`, `make eco`) stays for a later fix, with an empty series.


## Building

The project needs the installed ASAP7 platform, the tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which is the
project's sign-off. `build/` holds every result; make it a link to a folder
outside the checkout (for example under `/var/cache`) before the first run.

| Command | What it does |
|---|---|
| `make test` | every testbench run on the RTL, the power-up runs at both periods (this is the test command) |
| `make model` | both protocol models, outside CI (installs rumur) |
| `make lane_bank` | the lane bank from synthesis to GDS and its views |
| `make vrf` | the top from synthesis to GDS, with the lane banks merged |
| `make lane_bank-ci` | the lane bank through placement, checks, equivalence and early sign-off |
| `make checks` | flat timing with the budget split, scan shift, target, own IR, summed IR, landing, spare cell and reset path checks, at the grade `CHECK_GRADE` (850 by default, or 950) |
| `make check-ir-standin` | the own static drop check of both levels and their sum, each macro at 1.5 mW |
| `make check-faults` | each project check run on a damaged input from `tests/cases/`, which it must fail |
| `make hold-census` | the hold buffers of a finished build by group and stage, against its sign-off timing (build/census) |
| `make budget-split` | the least room of each side of every lane bank crossing and the budgets that give the top its margin, from flat timing |
| `make spread-compare` | flat timing on the flow's own extraction, and the port register spread against sign-off's |
| `make check-reset` | every path from `presetn` and `rst_n` through its synchronizer's clear to the registers, against the reset bound and one period |
| `make handoff` | the hand-off views from a finished build and its four sign-offs, into build/handoff: one GDS, LEF and netlist of each level, and for each grade the Liberty views, constraints, parasitics and pin budgets |
| `make eco-test`, `make eco`, `make eco-layers` | a metal-only fix on the routed top from the patch series of `eco/` (empty in this release), with its own constraints and sign-off configuration, as releases 1.4 and 1.6 had |
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table of `CHECK_GRADE` in doc/generated |
| `make lane-budgets`, `make lane-budgets-check` | the lane bank's budgets of each grade as sign-off entries (`signoff/lane_bank_budgets_*.toml`), written from the constraints, and their compare in CI |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of `lane_bank`, `vrf`, `lane_bank_950` and `vrf_950` (recorded), then the project checks at both grades, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A lane bank stage is redone only when the content of its inputs changes; the top's stages still follow their inputs' dates.
