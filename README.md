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
of run 030, release 1.2, built from a clean checkout of commit 99cb564.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +30.1 ps, top +106.4 ps, flat met | 030 |
| Hold at FF, uncertainty 8 ps | met | lane bank +7.3 ps, top +4.6 ps, flat met (+5.5 ps) | 030 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | 030 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 10.1 ps, of the lane bank's side 6.6 ps, in all four placements, both corners and modes | 030 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 030 |
| Lane bank utilization | 53 % | 53.4 % | 030 |
| Channels between lane banks | at most 12 um | 11.592 um | 030 |
| Port register clock spread | at most 30 ps | 21.4 ps at SS, 22.2 ps at FF | 030 |
| Static IR drop, lane bank | 0.7 % | sign-off command, macros at the model's 4.7 mW: 0.6411 % VDD, 0.6313 % VSS; own check, macros at 1.5 mW: 0.345 %, 0.422 % | 030 |
| Static IR drop, top | 1.8 %, each lane bank at 60 mW | 1.402 % VDD, 1.492 % VSS (sign-off command) | 030 |
| Static IR drop, summed | 2.5 %, macros at 1.5 mW | 1.747 % VDD, 1.914 % VSS (top from sign-off, lane bank from the own check); with the lane bank's sign-off figure, as a bound, 2.043 % and 2.123 % | 030 |
| Lane bank size | about 27,000 cells, 24 macros | 17,007 synthesized cells, 26,633 after layout, 24 macros | 030 |
| Whole block | about 125,000 cells, 96 macros | 77,249 synthesized cells over both levels, 96 macros | 030 |

## Release 1.2

Release 1.2 is the design of commit 99cb564, built and checked by run 030:
`make signoff-timed` from a clean checkout (34.0 minutes at 8 threads),
then `signoff run signoff/NAME.toml --release` at both levels and `make
handoff` (`runs/030-release-1.2.rst`). Every figure above comes from that
run. RTL freeze stands at commit 973697c (Implementation Plan, section 8),
and the lane bank outline is fixed at 152.616 x 76.968 um.

Both levels are signed off: the sign-off command gives SIGNOFF PASS at the
lane bank and at the top, and `signoff/pending` is empty.

![Lane bank supply grid](runs/lane_bank_grid.png)

Changes from release 1.1:

- the lane bank's grid has six more M6 pairs over its macro band, half way
  between the others, and a second set of M5 straps over each register file
  macro up to 3 um above the band; its M5 straps over the pin channels end
  at the band. At the macro model's power its drop fell from 1.2254 % and
  1.3151 % to 0.6411 % and 0.6313 % (runs 027 and 028), so the sign-off
  command's ir check passes and both pending rows are gone;
- the top lands on the new M6 straps (300 VDD and 280 VSS points a lane
  bank) and places its M8 straps beside the pairs of the 5.4 um lattice;
- the top's ECO clock balance can also delay the clock leaf of the earliest
  port register, which the new lane bank's clock tree needed to keep the
  port register spread within 30 ps at FF;
- `make check-ir` prints beside its verdict the summed drop with the lane
  bank's sign-off figure, as a bound;
- `runs/lane_bank_grid.png` shows the lane bank's supply grid alone.

The top's side of the port-fed groups (`wb_`, `ld_`, `scan_`) read about
114 ps more setup room in release 1.1 than in 1.0 on the same budget. Run
029 traces it to hold buffers that the top of release 1.0 put on its side of
175 lane bank inputs, placed in the spine, which the -10 ps hold budgets of
release 1.1 made needless; the flat accounting was right in both builds.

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
  damaged input and passes on the good one, on this build.

Open: nothing fails. Noted, not failing:

- the lane bank's drop keeps 0.059 and 0.069 points to its 0.7 % share with
  the model's power; its worst point is the macro `g_bank[6].g_slice[1]`,
  and the M6 straps between the landing columns still hold about 70 % of
  that drop (run 028);
- the lane bank's global route leaves 22 gcell edges over their capacity
  less the layer reserve (12 in release 1.1), none over its tracks, and
  routes clean;
- the top's own drop analysis with each lane bank at 57.75 mW reads 1.703 %
  on VDD against 1.8 % (1.476 % in release 1.1), while the sign-off command
  reads 1.402 %; the cause of the rise in the own analysis was not traced
  (run 030);
- the port register spread depends on the ECO stage's estimate of the lane
  banks' clock arrival (run 026, section 5).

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
| `make budget-split` | the least room of each side of every lane bank crossing and the budgets that give the top its margin, from flat timing |
| `make spread-compare` | flat timing on the flow's own extraction, and the port register spread against sign-off's |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, pin budgets and pin orders) from a finished build and its sign-off, into build/handoff |
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table in doc/generated |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level (recorded), then the checks, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
