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

## Release 1.0

Release 1.0 is the design of commit 5e6f4f4, built and checked by run 023:
`make signoff-timed` from a clean checkout (33.8 minutes at 8 threads),
then `signoff run signoff/NAME.toml --release` at both levels and `make
handoff` (`runs/023-release-1.0.rst`). Every figure below comes from that
run. RTL freeze stands at commit 973697c (Implementation Plan, section 8),
and the lane bank outline is fixed at 152.616 x 76.968 um.

Neither level is signed off. The sign-off command gives SIGNOFF OPEN at the
lane bank and at the top, and every open item stands in `signoff/pending`.
The lane bank's power and IR checks cannot run, because the sign-off
command (1.6d) refuses the locked macro power figure of -3.2 mW ("must be a
macro of the layout, with a power above zero"); those rows start with
'tool:'. The top's levels check follows the lane bank's verdict, and the
top's own IR check counts no lane bank power for the same reason. The
project's own static drop check (`make check-ir-standin`) stands in for both
levels and passes.

Closed:

- function at both levels: testbench, coverage, gate-level runs and the
  mutants of the sign-off command, and the throughput goals (8 reads, 4
  writes and one permute per cycle). One surviving mutant is killed by a
  reset run from a random start; the six others are shown unreachable or
  unobservable with checkers (Implementation Plan, section 7.4);
- timing of both levels at SS and FF in both modes: lane bank setup
  +50.7 ps and hold +8.6 ps, top setup +110.3 ps and hold +7.0 ps; flat
  timing across both levels; the port register clock spread (22.9 ps at
  SS, 27.4 ps at FF against 30 ps);
- clocks, electrical rules, routing, DRC, LVS, equivalence, structure and
  crossings at both levels; the scan shift of every chain; the lane bank
  landing points and the top's feed points against the flow's;
- static drop by the own check: lane bank 0.566 % VDD and 0.615 % VSS
  against 0.7 %, top 1.501 % and 1.397 % against 1.8 %, summed 2.067 % and
  2.013 % against 2.5 %.

Open:

- `lane_bank:power:run`, `lane_bank:ir:run` (tool): the sign-off command
  cannot count the macros at the specification's 1.5 mW;
- `vrf:levels:lane_bank`, which follows them, and `ir_sum` (tool), which
  reads no lane bank drop from the sign-off report;
- noted, not failing: on the top side the port-fed lane bank inputs
  (`wb_`, `ld_`, `scan_`) take up to 46.4 ps more than the 55 ps of edge
  buffer and wire that the lane bank's budgets assume at SS, and the
  `perm_out_` capture registers take up to 5.8 ps of the lane bank's hold
  room at FF; flat timing covers both with room to spare (run 023,
  section 4).

## Targets and measured results

The table gives each target of the specification with the measured figure
of run 023 (clean checkout of commit 5e6f4f4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +50.7 ps, top +110.3 ps, flat met | 023 |
| Hold at FF, uncertainty 8 ps | met | lane bank +8.6 ps, top +7.0 ps, flat met (+8.0 ps) | 023 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | 023 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 023 |
| Lane bank utilization | 53 % | 53.3 % | 023 |
| Channels between lane banks | at most 12 um | 11.592 um | 023 |
| Port register clock spread | at most 30 ps | 22.9 ps at SS, 27.4 ps at FF | 023 |
| Static IR drop, own check | 0.7 % lane bank, 1.8 % top, 2.5 % summed | 0.566/0.615 %, 1.501/1.397 %, 2.067/2.013 % (sign-off's check cannot run: open, tool) | 023 |
| Lane bank size | about 27,000 cells, 24 macros | 16,863 synthesized cells, 25,064 after layout, 24 macros | 023 |
| Whole block | about 125,000 cells, 96 macros | 76,675 synthesized cells over both levels, 96 macros | 023 |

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
| `make checks` | flat timing, scan shift, target, summed IR, own IR and landing checks |
| `make check-ir-standin` | the own static drop check of both levels and their sum |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, pin budgets and pin orders) from a finished build and its sign-off, into build/handoff |
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table in doc/generated |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level (recorded), then the checks, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
