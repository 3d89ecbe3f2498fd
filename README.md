# Tineola-VRF

Tineola-VRF is the vector register file of one server CPU core: 256
physical registers of 512 bits, built in ASAP7 for 850 MHz at the SS corner.
Four copies of the hardened lane bank `lane_bank` (one 128-bit lane of every
register, 24 two-port SRAM macros each) sit 2x2 around a spine in the top
level `vrf`, which holds the scheduler ports, the cross-lane dword permute,
the L2 fill bus pipeline and an APB register block on its own clock.

![Top level after routing](runs/vrf_routed.png)

The specification is in `doc/` (the Tineola-VRF Interface Specification,
Implementation Plan, Design Review and Protocol Models). Run records are in
`runs/`. The tools, their versions and which tool runs each step are listed
in `tools/README.rst`.

## Status

The figures below come from the lane bank's whole sign-off run on commit
43d4824 (run 014), the top's on commit 7b89c81 (run 016), and the
testbench and function sign-off on commit 7b89c81.

The RTL of both levels is complete at full size (`NUM_SUB_BANKS` = 8) and
passes all twelve testbench runs, with mutants caught above the bars at
both levels. Both protocol models hold. Both levels have been through
scan, clock tree, routing and GDS.

Closed:

- function at both levels: testbench, gate-level runs and mutants of the
  sign-off command, and the throughput goals (8 reads, 4 writes and one
  permute per cycle);
- the lane bank's timing at SS and FF in both modes, clocks, electrical
  rules, routing, DRC, LVS, structure, equivalence and crossings in its
  whole sign-off run.

Open (each stands in `signoff/pending` with its figure):

- the lane bank's static IR drop, 1.96 % on VDD and 2.32 % on VSS against
  its 0.7 % share. The locked limits add 1.5 mW to each macro's own
  Liberty power (6.2 mW a macro in all), while the specification assumes
  1.5 mW a macro, at which the same grid gives 0.68 % (an estimate of the
  project's own, run 014). The item stays open until the limits or the
  grid change;
- the top level's whole sign-off (run 016): slack passes at SS and FF in
  both modes (setup +146.8 ps, hold +8.3 ps), and it fails on static IR
  drop (12.9 % VDD, 15.5 % VSS against 1.8 %, with each macro at 6.2 mW),
  slew at 38 permute write pins of the east lane banks, 1,391 M4 width
  markers inside the lane bank outlines, gate-level runs that stop on a
  lane queue assertion from random starts, and the lane bank level;
- the summed IR drop across both levels, and the clock spread at port
  registers across levels (47.4 ps at SS against 30 ps, one top register,
  run 017). Flat timing across both levels passes at SS and FF in both
  modes (run 017);
- RTL freeze with the fixed lane bank outline, and coverage in CI, which
  follows it. Coverage has been measured (vrf: 100 % of lines, 97.8 % of
  branches; both levels pass the 90 % bars).

The design is not signed off.

## Targets and measured results

The table gives each target of the specification with the measured figure,
the run that made it and the commit of that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +37.7 ps, top +146.8 ps, flat +146.7 ps | 014, 016, 017 |
| Hold at FF, uncertainty 8 ps | met | lane bank +7.0 ps, top +8.3 ps, flat +7.0 ps | 014, 016, 017 |
| Modes | func and scan shift at 100 MHz | lane bank timed in both, slack met | 014 |
| APB clock | 100 MHz, asynchronous | timed at 10 ns; crossings bounded and passed | 016 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8.000, 4.000, 1.000 | `make test`, workload |
| Read latency, permute latency | at most 5 and 4 cycles | 5 and 4 (checked by the testbench) | `make test` |
| Scan chains | at most 600 flops | lane bank 466 to 468, top 120 to 528; all 45 shift | 017 |
| Lane bank utilization | 53 % | 53.4 % | 014 |
| Channels between lane banks | at most 12 um | 11.592 um | 017 |
| SLVT share | at most 35 % of cells | lane bank 5.9 %, top 0 % | 017 |
| Static IR drop | 2.5 % a rail (0.7 % lane bank, 1.8 % top) | lane bank 1.96 % VDD, 2.32 % VSS; top 12.9 % VDD, 15.5 % VSS (open, macros at 6.2 mW) | 014, 016 |
| Lane bank size | about 27,000 cells, 24 macros | 16,853 logic cells synthesized, 25,122 placed, 24 macros | 014 |
| Whole block | about 125,000 cells, 96 macros | 76,622 logic cells over both levels (sign-off figure all_levels_cells), 96 macros | 016 |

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
| `make checks` | flat timing, scan shift, target and summed IR checks |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level, then the checks |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
