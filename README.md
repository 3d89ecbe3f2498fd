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

Release 1.7 is one new layout of both levels, built to the 950 MHz
constraints and signed off at both grades: `lane_bank` and `vrf` at
850 MHz, `lane_bank_950` and `vrf_950` at 950 MHz (Implementation Plan,
section 12). Its RTL is release 1.6's, with the `OVF` patch folded in. The
table gives each target of the specification at each grade with the figure
measured by run 039, built from a clean checkout of commit d2398f0.

| Target | Specification | 850 MHz | 950 MHz | Run |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns), 950 MHz (1.052 ns) | setup slack: lane bank +54.5 ps, top +201.9 ps, flat +208.6 ps | lane bank +22.5 ps, top +77.9 ps, flat +84.6 ps | 039 |
| Hold at SS and FF, uncertainty 8 ps | met | at FF: lane bank +6.6 ps, top +7.1 ps, flat +6.6 ps; at SS: +23.0 and +25.3 ps | at FF: lane bank +6.6 ps, top +7.1 ps, flat +6.6 ps; at SS: +23.0 and +25.3 ps | 039 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | the same | 039 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 12.5 ps, of the lane bank's side 10.7 ps (both hold at FF), in all four placements, both corners and modes | the same; least setup room of the lane bank's side 27.4 ps | 039 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 8, 4, 1 (bench at 1.052 ns) | 039 |
| Vt mix | SLVT at most 35% of the cells of each level | lane bank 8.6 %, top 0.2 %; no SLVT flop, clock gate or clock buffer | the same layout | 039 |
| Scan chains | at most 600 flops a chain | longest 528 flops (lane bank 8 chains, top 37) | the same layout | 039 |
| Lane bank utilization | 53 % (outline fixed at RTL freeze) | 51.9 %, spares included | the same layout | 039 |
| Channels between lane banks | at most 12 um | 11.592 um | the same layout | 039 |
| Port register spread | at most 30 ps | 22.6 ps at SS, 18.7 ps at FF | the same layout | 039 |
| Static IR drop, lane bank | 0.7 % at 850 MHz, 0.75 % at 950 MHz | sign-off command, macros at the model's power: 0.64 % VDD, 0.63 % VSS | 0.71 %, 0.70 % | 039 |
| Static IR drop, top | 1.8 % with each lane bank at 60 mW; 1.75 % at 68 mW | 1.35 % VDD, 1.28 % VSS | 1.52 % VDD, 1.44 % VSS | 039 |
| Static IR drop, summed | 2.5 %, macros at 1.5 mW (850 MHz) and 1.68 mW (950 MHz) | 1.688 % VDD, 1.610 % VSS (top from sign-off, lane bank from the own check) | 1.896 % VDD, 1.814 % VSS | 039 |
| Lane bank's own cells in the workload | 24.0 mW at 850 MHz (26.8 mW at 950 MHz) | 20.6 mW | 23.0 mW | 039 |
| Lane bank size | about 27,000 cells, 24 macros | 16,926 synthesized cells, 24 macros | the same | 039 |
| Whole block | about 125,000 cells, 96 macros | 76,697 synthesized cells over both levels, 96 macros | the same | 039 |

## Release 1.7

Release 1.7 was built and checked by run 039 (`runs/039-release-1.7.rst`):
`make signoff-timed` from a clean checkout of commit d2398f0, which builds
both levels at 950 MHz and signs off `lane_bank`, `vrf`, `lane_bank_950`
and `vrf_950` on the same layout; then `signoff run signoff/NAME.toml
--release` for the four, and `make handoff`. Every figure above comes from
that run. All four sign-offs give SIGNOFF PASS, also under `--release`. The project
checks inside `make signoff` failed on flat timing and the target check at
both grades, on a fault of the constraint reader of that commit; commit
2c3c004 mends the reader, and all eight checks pass at both grades from a
clean checkout of it on the same build, with no design file changed (run
039, section 2). `tb/` and the reference model equal the locked copies,
which hold release 1.6's testbench and model, and nothing is open.

Release 1.6 (the metal-only `OVF` fix on release 1.5's top) rebuilds from
its own commit, 16714e4, with `make signoff` there; its series, `vrf_eco`
configuration and bench descriptions are no longer in the default build,
and the ECO machinery stays for a later fix. Releases 1.5, 1.4 and 1.3
rebuild from c597a9c, 147c49d and 1857e5e, each against the testbench of
its own time, so today's lock check fails on them.

![Top level after routing, spare groups marked](runs/vrf_routed.png)

![Lane bank after routing, spare groups marked](runs/lane_bank_routed.png)

Changes from release 1.6:

- the 950 MHz grade: `lane_bank_950` and `vrf_950` with the locked limits,
  both grades from one set of constraints (`constraints/grade.sdc` sets the
  period and the lane bank budgets from `GRADE`), the lane bank's budgets
  of each grade written for the sign-off command from the constraints
  (`scripts/lane_budgets.py`), the lane bank's timing views of each grade;
- the Implementation Plan, section 12, revised after a review made before
  closure (Design Review, findings 58 to 79);
- the release 1.6 series folded into `rtl/`, `tb/` and `model/`;
- closure at 950 MHz (run 038): budgets moved toward the lane bank for
  `ld_`, `perm_wr_`, `sched_` and `rst_n`, the top's setup repair against
  the lane bank's input budgets (which closed the top's side of `cfg_`),
  SLVT cells at both levels with flops, clock gates and clock trees kept
  LVT, a second M6 pair along each channel of the top grid, incremental
  routes of changed nets only;
- the reset check (`make check-reset`), which times `presetn` and `rst_n`
  through their synchronizers' clears and covers Design Review finding 57;
- the target check fails on any SLVT flop, clock gate or clock buffer;
- `make signoff`, the project checks and `make handoff` at both grades; CI
  with the 950 MHz lock and design checks and the compare of the budget
  files.

Closed:

- function: testbench (twelve runs), coverage, gate-level runs, mutants and
  the throughput goals, the bench also at the 950 MHz period;
- timing of both levels and flat at SS and FF in both modes at both
  grades, both sides of every crossing within its share, the port register
  spread, the reset paths;
- clocks, electrical rules, routing, DRC, LVS, equivalence, structure and
  crossings; the scan shift of every chain; the landing and feed points;
  the Vt mix and the chain length;
- power and static drop at both levels and both grades, and the summed
  drop;
- `make check-faults`: each of the fourteen project check cases fails on
  its damaged input and passes on the good one, on the release build from
  a clean checkout of commit 0a70544 (run 039, section 2.2);
- the hand-off at both grades: 32 files, one GDS, LEF and netlist of each
  level and a folder of views for each grade, checked against the four
  sign-off runs (run 039, section 2.2);
- CI within 20 minutes: 1,136 s on a clean checkout of 5214e6a on an
  otherwise idle machine (run 039, section 9).

Open: nothing fails. Noted, not failing:

- the lane bank keeps 914 hold buffers against the plan's bound of 855
  (release 1.5: 777); 765 hold the writer port registers' inputs (run 039,
  section 5);
- global routing of the top ends with overflow at the crossing of the
  spine and the channel, which detailed routing closes, as in every
  release;
- the reference model keeps pending errors as one saturating count, where
  the Interface Specification, section 5.5, saturates each record; the
  model is locked, and the bench hands it the two records of Design Review
  finding 53's case;
- finding 57 rests on static timing of the reset paths; no timed
  simulation was run;
- four of the six seed 26 survivors of release 1.5 have no better test
  (run 037, section 6.1); the sign-off draw of this release left survivors
  3, 4 and 8 in the lane bank;
- no metal-only fix was made, so the rule that a fix is signed off at both
  grades (finding 77) is untried.


## Building

The project needs the installed ASAP7 platform, the tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which is the
project's sign-off. `build/` holds every result; make it a link to a folder
outside the checkout (for example under `/var/cache`) before the first run.

| Command | What it does |
|---|---|
| `make test` | every testbench run on the RTL (this is the test command) |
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
