=====================================================
023: Release 1.1 timed on cell Liberty revision 0.1.4
=====================================================

Run 34 times the final database of release 1.1 (run 32, equal byte for byte
to run 33's) with three copies of the standard-cell Liberty: the platform's
revision 0.1.3, which the flow and sign-off of release 1.1 read, the kit's
revision 0.1.4 in ``libs.ref``, and a copy of 0.1.4 in the build folder in
which every capacitance range is set to its nominal value
(``scripts/liberty_flatten.py``). Every session reads sign-off's extraction
of run 32 (``build/signoff/pdm/parasitics``, the SPEF that ``make views``
also writes), the constraints of each mode as sign-off reads them, with the
5% OCV derates and the uncertainties of the SDC. Nothing was rebuilt.

The sessions are ``scripts/timing_rev.sh`` (slack, failing endpoints,
register insertion, clock-pin slew, electrical checks, port paths and port
skew, for both modes at the slow, typical and fast corners) and
``scripts/clock_report.tcl`` with ``CLOCK_CELL_LIBS`` (branches, branch
pairs, SRAM inputs, scan-shift captures and port registers, at the slow and
fast corners). With 0.1.3 both give sign-off's figures of run 32 to the
last digit.

1. Capacitance ranges in the timer
==================================

Revision 0.1.4 gives 392 of the 412 capacitance ranges of each corner a
width, around a nominal value that is 0.1.3's within 0.01%. A one-gate
netlist (an ``sg13g2_buf_1`` driving the ``CLK`` pin of an
``sg13g2_slgcp_1``) was timed in OpenSTA at the fast corner. The net's pin
capacitance reads as a range, and the delay calculation of the driver uses
its bottom in early analysis and its top in late analysis.

.. code-block:: text

   report_net n                              Pin capacitance: 0.00467-0.00631
   report_dcalc -from u_drv/A -to u_drv/X -min   total_output_net_capacitance = 0.00467
   report_dcalc -from u_drv/A -to u_drv/X -max   total_output_net_capacitance = 0.00631

Late paths (setup data, the launch clock of setup, the capture clock of
hold) therefore see more load than with 0.1.3, and early paths less, so
0.1.4 bounds 0.1.3 on both sides.

2. Slack by revision
====================

The following table gives the worst slack (ns), total negative slack and
failing endpoints for each revision. The flattened copy agrees with 0.1.3
within 0.1 ps in every figure of both scripts, so the ranges alone make the
difference, and the few picoseconds by which ten cells' tables changed do
not show on this block.

===== ====== ============================= =============================
Mode  Corner Setup WNS / TNS / failing     Hold WNS / TNS / failing
             0.1.3 | 0.1.4                 0.1.3 | 0.1.4
===== ====== ============================= =============================
func  slow   +0.194 / 0 / 0 |              +0.063 / 0 / 0 |
             -0.031 / -0.048 / 2           +0.045 / 0 / 0
func  typ    +1.599 | +1.522               +0.131 | +0.102
func  fast   +2.278 | +2.219               +0.030 | +0.005
shift slow   +4.049 | +4.021               +0.063 | +0.045
shift typ    +5.387 | +5.367               +0.131 | +0.102
shift fast   +6.155 | +6.138               +0.030 | +0.005
===== ====== ============================= =============================

Only setup at the slow corner fails, by 0.031 ns on two endpoints. With
``REV_REVISION=0.1.4`` the check ``make check-timing-rev`` fails on this
database for that reason, which is its bad input. It also failed when it was
pointed at a missing Liberty folder and at the platform's 0.1.3 folder.

3. Clocks and electrical checks
===============================

Insertion is the mean of the early and late arrival at each register clock
pin, as in the integration notes. A range moves the two apart by about the
same amount, so the mean stays within 1 ps.

=========================================== ================ ================
Figure                                      0.1.3            0.1.4
=========================================== ================ ================
``clk_core`` mean insertion, func, slow     1.682 ns         1.682 ns
``clk_core`` registers, func, slow          1.565 to 1.904   1.565 to 1.904
core branch means, func, slow               1.565 to 1.904   1.565 to 1.904
core branch means, func, fast               0.631 to 0.833   0.631 to 0.832
``clk_cfg`` branch means, func, slow        1.509 to 1.739   1.509 to 1.739
clock-pin slew, typical                     104.1 ps         105.7 ps
worst SRAM clock-pin slew, slow             54.4 ps          54.7 ps
port skew, func, slow                       0.187 ns         0.187 ns
slew, capacitance, fanout violations        0, 0, 0          0, 0, 0
=========================================== ================ ================

Slew and capacitance were checked against each revision's own Liberty
limits, which are equal. Fanout leaves out antenna diodes, and the worst is
8 in both.

4. Worst paths split by part
============================

Each path was timed part by part in both revisions: the launch clock up to
the launching register's clock pin, the data path from there (with the
clock-to-output delay), the capture clock, and the library's setup or hold
time. The worst setup path of release 1.1 runs from a ``u_store`` gate
branch to a ``u_cmul_x`` gate branch.

====================================================== ======== ======== ======== ======= ========
Path, corner, revision                                 Launch   Data     Capture  Library Slack
                                                       clock             clock
====================================================== ======== ======== ======== ======= ========
setup ``u_store.e3_prior_x[1]`` to                     1.9194   6.4946   1.6716   0.3343  +0.1936
``u_cmul_x.im_partial_q[10]``, slow, 0.1.3
same, 0.1.4                                            1.9395   6.6953   1.6497   0.3353  -0.0309
setup ``u_store.e3_prior_y[3]`` to                     1.8070   6.4127   1.6117   0.3846  +0.2473
``u_cmul_y.re_partial_q[17]``, slow, 0.1.3
same, 0.1.4                                            1.8244   6.6487   1.5872   0.3861  -0.0170
hold ``u_cordic.out_tag[7]`` to phase store            0.6139   0.2981   0.7479   0.1043  +0.0296
``A_MEN``, fast, 0.1.3
same, 0.1.4                                            0.6013   0.2934   0.7602   0.1043  +0.0076
hold ``u_unwrap.seg_q[3]`` to phase store              0.6128   0.4792   0.7479   0.2796  +0.0343
``A_ADDR[3]``, fast, 0.1.3
same, 0.1.4                                            0.6008   0.4665   0.7602   0.2797  +0.0048
====================================================== ======== ======== ======== ======= ========

On the worst setup path 0.1.4 costs 0.224 ns. Late load takes 0.201 ns on
the data path and 0.020 ns on the launch clock, and early load takes 0.022
ns off the capture clock. The data path is the multiplicand broadcast from
``u_store`` into the partial products of ``u_cmul_x``: 21 cells after the
launching register, of which the first five (an inverter, a NOR gate and
three buffers down to ``buf_1``) fan the multiplicand bit out, and whose
loads are mostly ranged inputs. On the hold paths into the phase
store, early load takes 0.013 ns off the launch clock and 0.005 to 0.013 ns
off the data path, and late load adds 0.012 ns to the capture clock, 0.022
to 0.030 ns in all.

5. Relations that 0.1.4 breaks or thins
=======================================

The following table lists the relations that the new revision moves,
beside 0.1.3. The pair counts are clock branch pairs (record 019 defines
them) in functional mode.

================================================ =============== ===============
Relation                                         0.1.3           0.1.4
================================================ =============== ===============
setup pairs under 0.6 ns, slow                   56              232
setup pairs failing, slow                        0               3
hold pairs under 0.06 ns, fast                   15              44
hold pairs under 0.15 ns, fast                   292             560
phase store ``A_CLK`` inputs, hold, fast         +0.030 ns       +0.005 ns
SRAM x0 ``A_CLK`` inputs, hold, fast             +0.038 ns       +0.022 ns
SRAM y0 ``A_CLK`` inputs, hold, fast             +0.048 ns       +0.028 ns
SRAM x1 ``A_CLK`` inputs, hold, slow             +0.063 ns       +0.045 ns
================================================ =============== ===============

Every SRAM clock pin's inputs lose 0.013 to 0.028 ns of hold, while
the SRAM clock-pin slew stays within 0.001 ns of 0.1.3's (0.021 to 0.024
ns fast, 0.050 to 0.055 ns slow). The loss therefore comes from the ranged
loads on the data and clock paths, not from the SRAM's hold time, which
grows with its clock-pin slew.

The scan-shift captures between the trees, as in the shift capture table
of release 1.1's record (021, section 3.7), thin by 0.022 to 0.045 ns.

================================================ ========= =============== ===============
Capture, scan shift                              Endpoints Hold, slow      Hold, fast
                                                           0.1.3 | 0.1.4   0.1.3 | 0.1.4
================================================ ========= =============== ===============
``u_cfg_rx.config_q`` (clk_cfg tree to core)     32        0.582 | 0.540   0.198 | 0.174
``u_cfg_rx.u_sync_snap_req`` first stage         1         0.355 | 0.312   0.092 | 0.069
``u_cfg_rx.u_sync_status_ack`` first stage       1         0.333 | 0.293   0.080 | 0.058
``u_regs.core_status_q`` (core to clk_cfg tree)  32        0.502 | 0.459   0.188 | 0.164
``u_regs.u_sync_need`` first stage               1         0.739 | 0.694   0.267 | 0.242
``u_regs.u_sync_snap_ack`` first stage           1         0.739 | 0.696   0.263 | 0.239
``u_regs.u_sync_status_req`` first stage         1         0.577 | 0.535   0.205 | 0.181
================================================ ========= =============== ===============

The port paths hold their budgets in both revisions. The following table
gives the worst hold slack of each port group at the fast corner, the
tightest in every case.

================================ =============== ===============
Port group, fast corner          Functional      Scan shift
                                 0.1.3 | 0.1.4   0.1.3 | 0.1.4
================================ =============== ===============
``cfg_*`` inputs                 0.140 | 0.115   0.161 | 0.130
``cfg_ack``, ``cfg_rdata``       0.113 | 0.110   0.092 | 0.094
``scan_in``                      0.078 | 0.058   0.105 | 0.080
``scan_out``                     0.135 | 0.132   0.136 | 0.133
stream inputs                    0.114 | 0.084   idle
stream outputs                   0.119 | 0.119   idle
================================ =============== ===============

The port registers lie within the same offsets of the mean in both
revisions (within 1 ps), since their arrivals are means too.

6. Conclusions
==============

The premise holds: 0.1.4 is a load spread around 0.1.3, not a slower
library, and it bounds 0.1.3 on both sides. On release 1.1 it breaks one
relation, setup at the slow corner on the multiplicand broadcast (-0.031
ns), and thins every hold relation by 0.01 to 0.05 ns, the phase store's
inputs to +0.005 ns and the synchronizer first stages of the scan-shift
captures to +0.058 ns at the fast corner. Nothing in the flow repairs the
shift captures. Insertion, clock-pin slew, electrical checks and port skew
move by at most 1.6 ps.
