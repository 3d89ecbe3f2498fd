.. ============================================================================
.. 023-release-1.0.rst  Release 1.0 from a clean checkout
.. ============================================================================

==========================================
Run 023: Release 1.0 from a Clean Checkout
==========================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
5e6f4f4, with ``build/`` linked to an empty folder, took 33.8 minutes. It
rebuilt both levels from synthesis to GDS, ran the sign-off command at each
level with ``--record`` and the six project checks. ``signoff run
signoff/NAME.toml --release`` followed at both levels, then ``make
handoff``. A release run of commit 09520bc before it read the top's port
registers 38.0 ps late at SS and flat hold at SS 2.5 ps short; the ECO
stage's clock balance of commit 5e6f4f4 mends both, and that run was
stopped before its release step.

.. table:: Stage times (minutes)

   ===============================  =======
   Stage                            Minutes
   ===============================  =======
   lane bank flow, views and GDS    1.4
   lane bank sign-off               14.2
   top flow and GDS                 0.9
   top sign-off                     15.6
   project checks                   1.1
   total                            33.8
   ===============================  =======

2 Verdicts
==========

::

   SIGNOFF OPEN lane_bank (not signed off): 26 passed; open: power, ir
   SIGNOFF OPEN vrf (not signed off): 28 passed; open: levels
   check_flat pass, check_scan pass, check_targets pass,
   check_ir-standin pass, check_landing pass, check_ir fail

Neither level is signed off. Every item that is open stands in
``signoff/pending``. The lane bank's power and ir checks cannot run, because
the sign-off command (1.6d) refuses the locked negative macro power figure
(a 'tool:' row). The top's levels check follows the lane bank's verdict.
``make check-ir`` reads no lane bank drop for the same reason, and ``make
check-ir-standin`` stands in and passes.

.. table:: Figures of run 023

   ==================================  ==============  ==============
   Figure                              lane_bank       vrf
   ==================================  ==============  ==============
   setup slack at SS                   +50.7 ps        +110.3 ps
   hold slack at FF                    +8.6 ps         +7.0 ps
   synthesized cells                   16,863          9,223
   cell area                           3,644.7 um2     2,507.7 um2
   hold buffers                        3,159           2,169
   own power in the workload (TT)      58.90 mW        18.18 mW
   own static drop VDD / VSS           0.566 / 0.615   1.501 / 1.397 %
   ==================================  ==============  ==============

The summed drop is 2.067 % on VDD and 2.013 % on VSS against 2.5 %. Every
fakeregfile_32x46 instance draws 4.731 to 4.774 mW in the workload window
of ``power/instances.tsv``, so with the locked figure each counts 1.531 to
1.574 mW. None lies below 1.4 mW.

The port register clock spread is 22.9 ps at SS and 27.4 ps at FF against
30 ps. The ECO stage's balance added one delay buffer ahead of the lane
branch.

3 Release
=========

``--release`` allows nothing to stand open, so both levels fail there on the
items that ``make signoff`` left open:

::

   SIGNOFF FAIL lane_bank (not signed off): 27 passed; failed: power, ir (763 s)
   SIGNOFF FAIL vrf (not signed off): 29 passed; failed: levels (955 s)

With the release bars the record check passes at both levels as well. ``make
handoff`` then packed 20 views into ``build/handoff`` in 3 s, each checked
against what its level's sign-off read: the GDS of ``vrf`` with the four
lane banks merged, the lane bank abstract and its Liberty at SS, TT and FF,
the final netlists of both levels, SPEF at SS and FF, the SDC of both modes,
the per-pin budget table and the three pin order lists. The whole sequence
took 62.5 minutes.

4 Flat timing across both levels
================================

The tables below were written by ``scripts/flat_timing.py`` from the four
flat timing runs of this build (the final netlists of both levels with the
SS and FF parasitics that sign-off extracted). A side over its budget split
fails no run, since the whole path is timed. On the top side the port-fed
groups ``wb_``, ``ld_`` and ``scan_`` take up to 46.4 ps more than the 55 ps
of edge buffer and wire that the lane bank's budgets assume at SS, and the
capture registers of ``perm_out_`` sit late enough at the top to take up to
5.8 ps of the lane bank's hold room at FF. The lane bank side has the room in
both cases.


.. table:: Whole design (ps)

   =====  ======  =========  =========  ===========  ========  ========  ==========  ===========  =======
   Mode   Corner  Setup WNS  Setup TNS  Worst setup  Hold WNS  Hold TNS  Worst hold  Unannotated  Verdict
   =====  ======  =========  =========  ===========  ========  ========  ==========  ===========  =======
   func   SS            0.0        0.0        134.8       0.0       0.0        13.4            0  PASS
   func   FF            0.0        0.0        351.4       0.0       0.0         8.0            0  PASS
   shift  SS            0.0        0.0        134.8       0.0       0.0        13.4            0  PASS
   shift  FF            0.0        0.0        624.1       0.0       0.0         8.0            0  PASS
   =====  ======  =========  =========  ===========  ========  ========  ==========  ===========  =======

.. table:: Worst path across the boundary (ps)

   =====  ======  =====  ======  ===========  ===============================================  =======================================================  ======  =======
   Mode   Corner  Check  Slack   Lanes        Startpoint                                       Endpoint                                                 Launch  Capture
   =====  ======  =====  ======  ===========  ===============================================  =======================================================  ======  =======
   func   SS      setup   171.3  ``u_lane0``  ``ld_data[6]``                                   ``u_lane0/g_writer[0].u_port.u_data.q[6]$_DFF_P_/D``      518.1    450.2
   func   SS      hold     21.1  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[133]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[5]$_DFF_P_/D``             452.7    541.2
   func   FF      setup   351.4  ``u_lane0``  ``ld_data[6]``                                   ``u_lane0/g_writer[0].u_port.u_data.q[6]$_DFF_P_/D``      310.7    276.0
   func   FF      hold     17.1  ``u_lane0``  ``wb_fma1_data[99]``                             ``u_lane0/g_writer[2].u_port.u_data.q[99]$_DFF_P_/D``     270.9    318.7
   shift  SS      setup  5580.3  ``u_lane0``  ``scan_in[4]``                                   ``u_lane0/g_writer[1].u_port.u_data.q[132]$_DFF_P_/SI``   518.1    456.5
   shift  SS      hold     21.1  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[133]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[5]$_DFF_P_/D``             452.7    541.2
   shift  FF      setup  5760.4  ``u_lane0``  ``scan_in[4]``                                   ``u_lane0/g_writer[1].u_port.u_data.q[132]$_DFF_P_/SI``   310.7    279.2
   shift  FF      hold     17.1  ``u_lane0``  ``wb_fma1_data[99]``                             ``u_lane0/g_writer[2].u_port.u_data.q[99]$_DFF_P_/D``     270.9    318.7
   =====  ======  =====  ======  ===========  ===============================================  =======================================================  ======  =======

.. table:: Least setup room of each side against the budget split, over the four lanes (ps)

   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   Group          func SS top  func SS lane  func FF top  func FF lane  shift SS top  shift SS lane  shift FF top  shift FF lane
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   ``cfg_``             102.3          87.7        289.9         317.5         102.3         8911.7         289.9         9141.5
   ``err_/inj_``        528.0          37.4        687.2         119.1         528.0         8861.4         687.2         8943.1
   ``ld_``              -36.6         137.5         69.1         233.1         -36.6         8961.5          69.1         9057.1
   ``nfull``            709.8          57.8        784.1         136.2         709.8         8881.8         784.1         8960.2
   ``opnd_``             89.0         296.1        116.8         388.5          89.0         9120.1         116.8         9212.5
   ``perm_out_``        473.9         327.8        514.6         424.3         473.9         9151.8         514.6         9248.3
   ``perm_wr_``         614.2          63.0        757.1         150.4         614.2         8887.0         757.1         8974.4
   ``rst_n``            321.9          73.2        510.6         214.2         321.9         8897.2         510.6         9038.2
   ``scan_``            -45.0         313.2         63.1         399.5         837.4         4725.2         945.5         4811.5
   ``sched_``           229.9          68.5        510.9         181.2         229.9         8892.5         510.9         9005.2
   ``st_``               93.5         198.8        120.8         285.9          93.5         9022.8         120.8         9109.9
   ``wb_``              -46.4         238.5         62.8         343.6         -46.4         9062.5          62.8         9167.6
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============

.. table:: Least hold room of each side against the budget split, over the four lanes (ps)

   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   Group          func SS top  func SS lane  func FF top  func FF lane  shift SS top  shift SS lane  shift FF top  shift FF lane
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============
   ``cfg_``              85.0          71.4          0.6          52.6          85.0           71.4           0.6           52.6
   ``err_/inj_``         15.3          38.9         33.0          13.8          15.3           38.9          33.0           13.8
   ``ld_``               15.0          42.0          1.5          14.8          15.0           42.0           1.5           14.8
   ``nfull``             19.1          39.3         39.7          14.4          19.1           39.3          39.7           14.4
   ``opnd_``             30.3          39.4         16.1          14.4          30.3           39.4          16.1           14.4
   ``perm_out_``        -37.2          46.8         -5.8          18.6         -37.2           46.8          -5.8           18.6
   ``perm_wr_``          51.9          58.1          3.8          28.1          51.9           58.1           3.8           28.1
   ``rst_n``            145.8         160.5         10.7         119.6         145.8          160.5          10.7          119.6
   ``scan_``             15.0          31.3          1.5          10.2          15.0           31.3           1.5           10.2
   ``sched_``           114.1          29.3         20.9          25.4         114.1           29.3          20.9           25.4
   ``st_``               27.6          40.8         16.2          16.0          27.6           40.8          16.2           16.0
   ``wb_``               14.9          41.5          1.5          13.1          14.9           41.5           1.5           13.1
   =============  ===========  ============  ===========  ============  ============  =============  ============  =============

.. table:: Worst setup paths across the boundary, func SS (ps)

   ====  =====  ===========  ================  =====================================================  ======  =======
   Rank  Slack  Lanes        Startpoint        Endpoint                                               Launch  Capture
   ====  =====  ===========  ================  =====================================================  ======  =======
      1  171.3  ``u_lane0``  ``ld_data[6]``    ``u_lane0/g_writer[0].u_port.u_data.q[6]$_DFF_P_/D``    518.1    450.2
      2  180.1  ``u_lane0``  ``ld_data[2]``    ``u_lane0/g_writer[0].u_port.u_data.q[2]$_DFF_P_/D``    518.1    451.2
      3  183.6  ``u_lane0``  ``ld_data[24]``   ``u_lane0/g_writer[0].u_port.u_data.q[24]$_DFF_P_/D``   518.1    450.3
      4  185.1  ``u_lane0``  ``ld_data[1]``    ``u_lane0/g_writer[0].u_port.u_data.q[1]$_DFF_P_/D``    518.1    451.3
      5  187.3  ``u_lane2``  ``ld_data[258]``  ``u_lane2/g_writer[0].u_port.u_data.q[2]$_DFF_P_/D``    518.1    450.9
   ====  =====  ===========  ================  =====================================================  ======  =======

.. table:: Worst hold paths across the boundary, func SS (ps)

   ====  =====  ===========  ===============================================  ==============================================  ======  =======
   Rank  Slack  Lanes        Startpoint                                       Endpoint                                        Launch  Capture
   ====  =====  ===========  ===============================================  ==============================================  ======  =======
      1   21.1  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[133]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[5]$_DFF_P_/D``    452.7    541.2
      2   21.3  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[145]$_DFF_P_/QN``  ``u_permute.g_input[2].dest_q[1]$_DFF_P_/D``     453.1    541.5
      3   21.5  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[139]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[11]$_DFF_P_/D``   452.0    541.1
      4   22.4  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[135]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[7]$_DFF_P_/D``    452.8    541.4
      5   23.6  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[146]$_DFF_P_/QN``  ``u_permute.g_input[2].dest_q[2]$_DFF_P_/D``     453.0    541.6
   ====  =====  ===========  ===============================================  ==============================================  ======  =======

.. table:: Worst setup paths across the boundary, func FF (ps)

   ====  =====  ===========  ===============  ======================================================  ======  =======
   Rank  Slack  Lanes        Startpoint       Endpoint                                                Launch  Capture
   ====  =====  ===========  ===============  ======================================================  ======  =======
      1  351.4  ``u_lane0``  ``ld_data[6]``   ``u_lane0/g_writer[0].u_port.u_data.q[6]$_DFF_P_/D``     310.7    276.0
      2  355.1  ``u_lane1``  ``ld_valid[1]``  ``u_lane1/g_writer[0].u_port.u_data.u_gate.u_icg/ENA``   310.7    214.8
      3  356.1  ``u_lane3``  ``ld_valid[3]``  ``u_lane3/g_writer[0].u_port.u_data.u_gate.u_icg/ENA``   310.7    215.7
      4  357.2  ``u_lane0``  ``ld_data[2]``   ``u_lane0/g_writer[0].u_port.u_data.q[2]$_DFF_P_/D``     310.7    276.8
      5  358.2  ``u_lane0``  ``ld_data[24]``  ``u_lane0/g_writer[0].u_port.u_data.q[24]$_DFF_P_/D``    310.7    276.1
   ====  =====  ===========  ===============  ======================================================  ======  =======

.. table:: Worst hold paths across the boundary, func FF (ps)

   ====  =====  ===========  =====================  ======================================================  ======  =======
   Rank  Slack  Lanes        Startpoint             Endpoint                                                Launch  Capture
   ====  =====  ===========  =====================  ======================================================  ======  =======
      1   17.1  ``u_lane0``  ``wb_fma1_data[99]``   ``u_lane0/g_writer[2].u_port.u_data.q[99]$_DFF_P_/D``    270.9    318.7
      2   17.2  ``u_lane0``  ``wb_fma1_data[97]``   ``u_lane0/g_writer[2].u_port.u_data.q[97]$_DFF_P_/D``    270.9    318.8
      3   17.3  ``u_lane0``  ``ld_data[110]``       ``u_lane0/g_writer[0].u_port.u_data.q[110]$_DFF_P_/D``   270.9    319.3
      4   17.4  ``u_lane2``  ``ld_data[352]``       ``u_lane2/g_writer[0].u_port.u_data.q[96]$_DFF_P_/D``    270.9    318.4
      5   17.4  ``u_lane2``  ``wb_fma1_data[355]``  ``u_lane2/g_writer[2].u_port.u_data.q[99]$_DFF_P_/D``    270.9    318.3
   ====  =====  ===========  =====================  ======================================================  ======  =======

.. table:: Worst setup paths across the boundary, shift SS (ps)

   ====  ======  ===========  ===============  ===========================================================  ======  =======
   Rank  Slack   Lanes        Startpoint       Endpoint                                                     Launch  Capture
   ====  ======  ===========  ===============  ===========================================================  ======  =======
      1  5580.3  ``u_lane0``  ``scan_in[4]``   ``u_lane0/g_writer[1].u_port.u_data.q[132]$_DFF_P_/SI``       518.1    456.5
      2  5611.5  ``u_lane2``  ``scan_in[17]``  ``u_lane2/g_writer[1].u_port.u_data.q[4]$_DFF_P_/SI``         518.1    451.2
      3  5624.3  ``u_lane0``  ``scan_in[1]``   ``u_lane0/g_writer[1].u_port.u_data.q[4]$_DFF_P_/SI``         518.1    451.6
      4  5682.5  ``u_lane1``  ``scan_in[13]``  ``u_lane1/g_operand[2].u_operand.u_data.q[121]$_DFF_P_/SI``   518.1    445.9
      5  5683.9  ``u_lane3``  ``scan_in[29]``  ``u_lane3/g_operand[2].u_operand.u_data.q[121]$_DFF_P_/SI``   518.1    446.8
   ====  ======  ===========  ===============  ===========================================================  ======  =======

.. table:: Worst hold paths across the boundary, shift SS (ps)

   ====  =====  ===========  ===============================================  ==============================================  ======  =======
   Rank  Slack  Lanes        Startpoint                                       Endpoint                                        Launch  Capture
   ====  =====  ===========  ===============================================  ==============================================  ======  =======
      1   21.1  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[133]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[5]$_DFF_P_/D``    452.7    541.2
      2   21.3  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[145]$_DFF_P_/QN``  ``u_permute.g_input[2].dest_q[1]$_DFF_P_/D``     453.1    541.5
      3   21.5  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[139]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[11]$_DFF_P_/D``   452.0    541.1
      4   22.4  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[135]$_DFF_P_/QN``  ``u_permute.g_input[2].dwsel_q[7]$_DFF_P_/D``    452.8    541.4
      5   23.6  ``u_lane2``  ``u_lane2/u_perm_out.u_data.q[146]$_DFF_P_/QN``  ``u_permute.g_input[2].dest_q[2]$_DFF_P_/D``     453.0    541.6
   ====  =====  ===========  ===============================================  ==============================================  ======  =======

.. table:: Worst setup paths across the boundary, shift FF (ps)

   ====  ======  ===========  ===============  ===========================================================  ======  =======
   Rank  Slack   Lanes        Startpoint       Endpoint                                                     Launch  Capture
   ====  ======  ===========  ===============  ===========================================================  ======  =======
      1  5760.4  ``u_lane0``  ``scan_in[4]``   ``u_lane0/g_writer[1].u_port.u_data.q[132]$_DFF_P_/SI``       310.7    279.2
      2  5779.4  ``u_lane2``  ``scan_in[17]``  ``u_lane2/g_writer[1].u_port.u_data.q[4]$_DFF_P_/SI``         310.7    276.1
      3  5786.9  ``u_lane0``  ``scan_in[1]``   ``u_lane0/g_writer[1].u_port.u_data.q[4]$_DFF_P_/SI``         310.7    276.4
      4  5815.3  ``u_lane1``  ``scan_in[13]``  ``u_lane1/g_operand[2].u_operand.u_data.q[121]$_DFF_P_/SI``   310.7    271.3
      5  5816.4  ``u_lane3``  ``scan_in[29]``  ``u_lane3/g_operand[2].u_operand.u_data.q[121]$_DFF_P_/SI``   310.7    272.1
   ====  ======  ===========  ===============  ===========================================================  ======  =======

.. table:: Worst hold paths across the boundary, shift FF (ps)

   ====  =====  ===========  =====================  ======================================================  ======  =======
   Rank  Slack  Lanes        Startpoint             Endpoint                                                Launch  Capture
   ====  =====  ===========  =====================  ======================================================  ======  =======
      1   17.1  ``u_lane0``  ``wb_fma1_data[99]``   ``u_lane0/g_writer[2].u_port.u_data.q[99]$_DFF_P_/D``    270.9    318.7
      2   17.2  ``u_lane0``  ``wb_fma1_data[97]``   ``u_lane0/g_writer[2].u_port.u_data.q[97]$_DFF_P_/D``    270.9    318.8
      3   17.3  ``u_lane0``  ``ld_data[110]``       ``u_lane0/g_writer[0].u_port.u_data.q[110]$_DFF_P_/D``   270.9    319.3
      4   17.4  ``u_lane2``  ``ld_data[352]``       ``u_lane2/g_writer[0].u_port.u_data.q[96]$_DFF_P_/D``    270.9    318.4
      5   17.4  ``u_lane2``  ``wb_fma1_data[355]``  ``u_lane2/g_writer[2].u_port.u_data.q[99]$_DFF_P_/D``    270.9    318.3
   ====  =====  ===========  =====================  ======================================================  ======  =======

5 Not run or unchecked
======================

The sign-off command's own drop of the lane bank and the top with the lane
banks' power counted. The flat timing runs at TT.
