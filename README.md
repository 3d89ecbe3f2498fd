# Tineola-VRF

Tineola-VRF is the vector register file of one server CPU core: 256
physical registers of 512 bits, built in ASAP7 for 850 MHz at the SS corner.
Four copies of the hardened lane bank `lane_bank` (one 128-bit lane of every
register, 24 two-port SRAM macros each) sit 2x2 around a spine in the top
level `vrf`, which holds the scheduler ports, the cross-lane dword permute,
the L2 fill bus pipeline and an APB register block on its own clock.

![Top level after routing](runs/vrf_routed.png)

The specification is in `doc/` (the Tineola-VRF Interface Specification,
Implementation Plan, Design Review, Protocol Models and Integration Notes). Run records are in
`runs/`. The tools, their versions and which tool runs each step are listed
in `tools/README.rst`.

## Targets and measured results

The table gives each target of the specification with the measured figure
of run 034, release 1.3, built from a clean checkout of commit 1857e5e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +44.0 ps, top +118.9 ps, flat met (+118.8 ps) | 034 |
| Hold at FF, uncertainty 8 ps | met | lane bank +7.0 ps, top +8.1 ps, flat met (+7.0 ps) | 034 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | 034 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 6.2 ps, of the lane bank's side 11.7 ps, in all four placements, both corners and modes | 034 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 034 |
| Lane bank utilization | 53 % (outline fixed at RTL freeze) | 51.4 % | 034 |
| Channels between lane banks | at most 12 um | 11.592 um | 034 |
| Port register spread | at most 30 ps | 15.2 ps at SS, 19.4 ps at FF | 034 |
| Static IR drop, lane bank | 0.7 % | sign-off command, macros at the model's 4.7 mW: 0.6414 % VDD, 0.6316 % VSS; own check, macros at 1.5 mW: 0.339 %, 0.318 % | 034 |
| Static IR drop, top | 1.8 %, each lane bank at 60 mW | 1.416 % VDD, 1.516 % VSS (sign-off command) | 034 |
| Static IR drop, summed | 2.5 %, macros at 1.5 mW | 1.754 % VDD, 1.834 % VSS (top from sign-off, lane bank from the own check); with the lane bank's sign-off figure, as a bound, 2.057 % and 2.147 % | 034 |
| Lane bank size | about 27,000 cells, 24 macros | 17,007 synthesized cells, 23,563 after layout, 24 macros | 034 |
| Whole block | about 125,000 cells, 96 macros | 77,228 synthesized cells over both levels, 96 macros | 034 |

## Release 1.3

Release 1.3 is the design of commit 1857e5e, built and checked by run 034:
`make signoff-timed` from a clean checkout (35.0 minutes at 8 threads),
then `signoff run signoff/NAME.toml --release` at both levels and `make
handoff` (`runs/034-release-1.3.rst`). Every figure above comes from that
run. It changes the layout flow, not the RTL, the constraints or any port
budget. RTL freeze stands at commit 973697c (Implementation Plan, section 8),
the lane bank outline is fixed at 152.616 x 76.968 um, and the testbench
and reference model equal the locked copies, which the sign-off command's
lock check compares. Release 1.2 (run 030) is rebuilt from its commit,
99cb564.

Both levels are signed off: the sign-off command gives SIGNOFF PASS at the
lane bank and at the top, and `signoff/pending` is empty.

![Lane bank supply grid](runs/lane_bank_grid.png)

Changes from release 1.2 (runs 031 to 033):

- a census of the hold buffers of release 1.2 by group, stage and timing
  against sign-off (`make hold-census`, run 031);
- hold repair with the kit's hold buffers (HB1xp67 to HB4xp67), freed for
  hold repair alone; input port buffers with one load become HB4xp67 where
  their path needs the delay; the lane bank's scan chains are ordered by
  clock gate and leaf behind its tree; a trim stage at each level takes out
  every hold buffer that its path does not need on the routed database,
  with floors from the measured correlation with sign-off, and mends what
  the new routes leave short; the top holds the lane bank inputs with a
  positive hold budget to it; the top's first register delay stage takes
  the trunk cell (run 032). Hold buffers fell from 3,730 to 610 in the lane
  bank and from 4,043 to 1,273 at the top, their power from 1.31 to
  0.12 mW and from 1.52 to 0.21 mW, and the lane bank's utilization from
  53.4 % to 51.4 %;
- the utilization checks bound the routed lane bank from above (at most
  53.0 %), since the outline is frozen;
- the top's own drop analysis solves each lane bank through its own
  network, joined to the top's pins in the circuit simulator, where it
  spread each lane bank's current evenly over its pins (run 033). On
  release 1.2 the top's own figure falls from 1.703 % to 1.528 % on VDD.

Closed:

- function at both levels: testbench, coverage, gate-level runs and the
  mutants of the sign-off command, and the throughput goals. One surviving
  mutant is killed by a reset run from a random start; the six others are
  shown unreachable or unobservable with checkers (Implementation Plan,
  section 7.4);
- timing of both levels at SS and FF in both modes, flat timing across both
  levels with both sides of every crossing within its share, and the port
  register clock spread;
- clocks, electrical rules, routing, DRC, LVS, equivalence, structure and
  crossings at both levels; the scan shift of every chain; the lane bank
  landing points and the top's feed points against the flow's;
- power and static drop at both levels from the sign-off command, and the
  summed drop;
- `make check-faults`: each of the eleven project check cases fails on its
  damaged input and passes on the good one, on this build; the new case of
  the own drop analysis was run by hand once (run 033).

Open: nothing fails. Noted, not failing:

- the top's side of the `err_`/`inj_` hold crossings keeps 6.2 ps at SS in
  flat timing, under the 10 ps that the Implementation Plan (section 4.7)
  keeps there, and the check asks 0 ps (run 034);
- 611 of the top's hold buffers serve the `perm_out_` crossings against their
  0 ps hold budget, which the lane bank's side exceeds by about 47 ps; the
  budget stays as handed over (Design Review, finding 16);
- the lane bank's drop keeps 0.059 and 0.068 points to its 0.7 % share with
  the model's power (run 028);
- the trim's port allowances rest on the correlation of one build (run 032).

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
| `make checks` | flat timing with the budget split, scan shift, target, own IR, summed IR and landing checks |
| `make check-ir-standin` | the own static drop check of both levels and their sum, each macro at 1.5 mW |
| `make check-faults` | each project check run on a damaged input from `tests/cases/`, which it must fail |
| `make hold-census` | the hold buffers of a finished build by group and stage, against its sign-off timing (build/census) |
| `make budget-split` | the least room of each side of every lane bank crossing and the budgets that give the top its margin, from flat timing |
| `make spread-compare` | flat timing on the flow's own extraction, and the port register spread against sign-off's |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, pin budgets and pin orders) from a finished build and its sign-off, into build/handoff |
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table in doc/generated |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level (recorded), then the checks, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
