.. ============================================================================
.. 020-flat-timing.rst  Flat timing across the lane bank boundary
.. ============================================================================

==================================================
Run 020: Flat Timing across the Lane Bank Boundary
==================================================

1 Run
=====

Flat timing read the clean-checkout build of commit 24c33a2 (run 018): the
final netlists of both levels and the SS and FF parasitics that sign-off
extracted, with the constraints of this commit. It ran ``make check-flat``
with the ``CHECK_*`` variables pointing at that build and four threads, at
SS and FF in ``func`` and ``shift``. Each of the four runs took about five
seconds. The flat timing script now also writes, for every run, the budget
split of each lane instance and pin group (``boundary_groups.tsv``), the
figures of every lane bank pin (``boundary_pins.tsv``) and the worst five
paths across the boundary (``boundary_paths.tsv``). The tables below were
written from those files by ``scripts/flat_record.py``.
``scripts/hold_budgets.py`` then read the FF runs of both modes.

All four runs pass, and every figure of the earlier outputs (summary,
reports and clock arrivals) is the same as before the new tables were
added. No net is left without parasitics. The figures of the whole design
are given below.

.. table:: Whole design (ps)

   =====  ======  =========  =========  ===========  ========  ========  ==========  ===========  =======
   Mode   Corner  Setup WNS  Setup TNS  Worst setup  Hold WNS  Hold TNS  Worst hold  Unannotated  Verdict
   =====  ======  =========  =========  ===========  ========  ========  ==========  ===========  =======
   func   SS            0.0        0.0        124.8       0.0       0.0         7.3            0  PASS
   func   FF            0.0        0.0        351.6       0.0       0.0         2.8            0  PASS
   shift  SS            0.0        0.0        130.2       0.0       0.0         7.3            0  PASS
   shift  FF            0.0        0.0        620.1       0.0       0.0         2.8            0  PASS
   =====  ======  =========  =========  ===========  ========  ========  ==========  ===========  =======

2 Paths across the boundary
===========================

The worst path of each run and check that passes a lane bank pin is given
below. Launch and capture are the clock arrivals at the launching and
capturing register, or at the reference register of a top port's delay,
counted from the clock edge.

.. table:: Worst path across the boundary (ps)

   =====  ======  =====  ======  ===========  ================================================  ==============================================================================  ======  =======
   Mode   Corner  Check  Slack   Lanes        Startpoint                                        Endpoint                                                                        Launch  Capture
   =====  ======  =====  ======  ===========  ================================================  ==============================================================================  ======  =======
   func   SS      setup   124.8  ``u_lane1``  ``u_cfg_receive.lane_arb_prio[23]$_DFFE_PP_/QN``  ``u_lane1/g_bank[3].u_sub_bank.g_slice[0].u_sram.g_32x46.u_macro/raddr_in[1]``   531.7    370.5
   func   SS      hold     19.7  ``u_lane3``  ``u_lane3/u_perm_out.u_data.q[114]$_DFF_P_/QN``   ``u_permute.g_input[3].data_q[114]$_DFF_P_/D``                                   430.1    532.1
   func   FF      setup   351.6  ``u_lane1``  ``ld_valid[1]``                                   ``u_lane1/g_writer[0].u_port.u_data.u_gate.u_icg/ENA``                           303.0    205.4
   func   FF      hold     16.4  ``u_lane0``  ``wb_fma1_data[115]``                             ``u_lane0/g_writer[2].u_port.u_data.q[115]$_DFF_P_/D``                           264.2    310.2
   shift  SS      setup  5683.4  ``u_lane1``  ``scan_in[13]``                                   ``u_lane1/g_operand[2].u_operand.u_data.q[121]$_DFF_P_/SI``                      503.0    431.3
   shift  SS      hold     19.7  ``u_lane3``  ``u_lane3/u_perm_out.u_data.q[114]$_DFF_P_/QN``   ``u_permute.g_input[3].data_q[114]$_DFF_P_/D``                                   430.1    532.1
   shift  FF      setup  5815.0  ``u_lane1``  ``scan_in[13]``                                   ``u_lane1/g_operand[2].u_operand.u_data.q[121]$_DFF_P_/SI``                      303.0    262.9
   shift  FF      hold     16.4  ``u_lane0``  ``wb_fma1_data[115]``                             ``u_lane0/g_writer[2].u_port.u_data.q[115]$_DFF_P_/D``                           264.2    310.2
   =====  ======  =====  ======  ===========  ================================================  ==============================================================================  ======  =======

The worst setup path crosses at ``cfg_arb_prio``. Its launching register
in the west strip gets the clock at 531.7 ps on the late side, while the
registers of ``u_lane1`` average 461.1 ps, so the top side of ``cfg_``
keeps 21.4 ps of its budget. This is the late west strip clock that
signoff/pending lists under ``port_skew``.

3 Budget split
==============

Each budget of the lane bank's constraints splits a crossing into a top
side and a lane side at the mean register clock arrival M of the lane
instance, midway between early and late. For an input with delay D the top
side must bring the pin to M + D, and the lane side must capture from
there. For an output the line lies at M + T - D - U, where T is the period
and U the lane bank's uncertainty, since the lane bank owns it. Hold works
the same way with the -min budget and the hold uncertainty. A pin's time is
taken at the leaf pin inside the lane bank on its net, so the wire that
crosses the edge counts on the top side. The tables give the least room of
each side over every pin of the group and the four lanes. The lane side of
``shift`` is large because the budgets stay the same against the 10 ns
period.

.. table:: Least setup room of each side against the budget split, over the four lanes (ps)

   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   Group          func SS top  func SS lane  func FF top  func FF lane  shift SS top  shift SS lane  shift FF top  shift FF lane
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   ``cfg_``              21.4          83.1        231.8         318.0          21.4         8907.1         231.8         9142.0
   ``err_/inj_``        554.5          36.5        706.5         114.2         554.5         8860.5         706.5         8938.2
   ``ld_``               67.8         134.9        118.7         231.7          67.8         8958.9         118.7         9055.7
   ``nfull``            731.4          64.3        796.7         137.6         731.4         8888.3         796.7         8961.6
   ``opnd_``             86.6         302.2        114.4         393.0          86.6         9126.2         114.4         9217.0
   ``perm_out_``        496.2         327.7        523.8         425.5         496.2         9151.7         523.8         9249.5
   ``perm_wr_``         543.6          70.3        718.4         157.5         543.6         8894.3         718.4         8981.5
   ``rst_n``            282.0          86.4        466.1         218.5         282.0         8910.4         466.1         9042.5
   ``scan_``             68.1         315.8        118.6         401.1         950.5         4727.8        1001.0         4813.1
   ``sched_``           222.6          73.5        494.9         186.0         222.6         8897.5         494.9         9010.0
   ``st_``               94.1         203.6        122.2         288.2          94.1         9027.6         122.2         9112.2
   ``wb_``               67.9         221.2        118.8         335.3          67.9         9045.2         118.8         9159.3
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============

.. table:: Least hold room of each side against the budget split, over the four lanes (ps)

   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   Group          func SS top  func SS lane  func FF top  func FF lane  shift SS top  shift SS lane  shift FF top  shift FF lane
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   ``cfg_``             166.9          76.3         81.7          36.9         166.9           76.3          81.7           36.9
   ``err_/inj_``        -19.5          34.6         12.1          12.0         -19.5           34.6          12.1           12.0
   ``ld_``               17.4          46.7          2.5          14.3          17.4           46.7           2.5           14.3
   ``nfull``             -9.8          36.9         21.6          12.9          -9.8           36.9          21.6           12.9
   ``opnd_``             25.4          42.2         12.4          14.4          25.4           42.2          12.4           14.4
   ``perm_out_``        -47.2          46.9         -1.9          17.7         -47.2           46.9          -1.9           17.7
   ``perm_wr_``          54.7          64.3          7.0          30.4          54.7           64.3           7.0           30.4
   ``rst_n``            260.0         109.2        126.1          57.8         260.0          109.2         126.1           57.8
   ``scan_``             17.4          33.9          2.5          11.3          17.4           33.9           2.5           11.3
   ``sched_``           171.2          37.1         87.0          16.1         171.2           37.1          87.0           16.1
   ``st_``               23.4          40.3         12.5          15.7          23.4           40.3          12.5           15.7
   ``wb_``               17.4          44.2          2.5          13.5          17.4           44.2           2.5           13.5
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============

Every setup side stays within its split. On hold, the top side of three
output groups is over at SS in both modes, and ``perm_out_`` of
``u_lane1`` and ``u_lane3`` also at FF (-1.9 and -1.2 ps). The spine and
centre registers that capture ``perm_out_``, ``err_``, ``inj_`` and
``nfull`` see the late clock at about 530 ps at SS, 60 ps after the lane
bank's mean, so they need the data held longer than a -min output delay of
0 asks of the lane bank. The flat paths still pass with 19.7 ps, because
the lane bank's clock to output covers the difference. A negative -min
output delay cannot settle ``perm_out_`` alone, since the lane side has
46.9 ps and the top side needs 47.2 ps at SS. The clock of those top
registers is the cause to mend.

4 Hold budgets of the inputs
============================

Every lane bank input has a hold budget of 0 ps, so repair in the lane bank
buffers each input path as if the data could change at the mean clock
arrival. The table gives what the top delivers at FF, the corner where the
launch delays are shortest. The shortest launch delay d runs from the early
clock at the launching register, or at the reference register of a top
port's delay, to the pin. The two spread columns give that early clock and
its midpoint against the lane bank's mean, the least over all pins. Room is
the earliest arrival at a pin less the lane bank's mean, over all four
lanes, which is what the top side gives today against a hold budget of 0 ps.

.. table:: Shortest launch delays and proposed hold budgets, FF, both modes (ps)

   ============  ====  =========  =========  =========  =========  ============  ===============  =====  ========  =======  =======
   Group         Pins  d u_lane0  d u_lane1  d u_lane2  d u_lane3  Early spread  Midpoint spread  Bound  Proposed  Room FF  Room SS
   ============  ====  =========  =========  =========  =========  ============  ===============  =====  ========  =======  =======
   ``cfg_``        29       93.9      121.0       93.7      120.7         -13.4              5.5   53.7        40     81.7    166.9
   ``ld_``        137       26.5       26.5       26.5       26.5         -24.0             -4.6   54.0         0      2.5     17.4
   ``perm_wr_``   137       38.8       37.9       39.6       38.4         -33.3            -15.6   53.4         0      7.0     54.7
   ``rst_n``        1      138.4      145.2      139.8      144.7         -12.3              6.7   53.7        80    126.1    260.0
   ``scan_in``      8       26.5       26.5       26.5       26.5         -24.0             -4.6   54.0         0      2.5     17.4
   ``sched_``     160      108.2      149.3       98.6      148.3         -14.3              5.0   54.1        45     87.0    171.2
   ``wb_``        274       26.5       26.5       26.5       26.5         -24.0             -4.6   54.0         0      2.5     17.4
   ============  ====  =========  =========  =========  =========  ============  ===============  =====  ========  =======  =======

The bound is the specification's 30 ps limit on the clock spread at port
registers, plus half the early to late spread of the launching clock (up to
19.5 ps), plus the 4.6 ps by which the mean of ``u_lane0`` lies above the
clock's mean. The proposed value is the least d less its bound, over every
pin, lane and mode, rounded down to 5 ps. ``cfg_``, ``rst_n`` and ``sched_``
can take 40, 80 and 45 ps. The inputs fed straight from top ports (``wb_``,
``ld_``, ``scan_in``) get 0 ps: the top's own port hold budget is 0 ps, the
port's driving cell, its edge buffer and the wire give 26.5 ps, and half the
early to late spread of the reference register alone takes 19.3 ps of that.
``perm_wr_`` gets 0 ps because its launch delay of 38 ps lies below its
bound of 53.4 ps. The proposals are not in the constraints yet, and neither
level has been rebuilt with them.

5 Not checked
=============

The split is reported, not judged: a side over its split fails no run, and
only the flat slack decides the verdict. ``cfg_arb_prio[20:18]`` have no
load inside the lane bank and ``scan_en`` is held by case analysis, so they
carry no path and are counted as untimed. The lane bank's own sign-off
places an input at its reference register's early arrival plus the budget
plus the delay of its driving cell, while the split here counts from the
midpoint. TT was not timed.
