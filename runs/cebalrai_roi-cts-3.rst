cebalrai_roi, clk_core duty cycle by stage
=========================================

The rate-switch netlist run of the fifth routed top read clk_core phases down to 4.268 ns at the root (``u_test_mux_core/u_nand_out``) and 4.148 ns at the top's registers at the slow corner, against 4.3 ns. This record traces the error stage by stage on the tree-stage database of the clean build of commit d157b41 and tries a changed clock distribution on the same partition views. Every figure here is static timing at one corner a session, on placement-estimated parasitics and without derating. The high phase at a pin is taken as half the period plus the fall arrival minus the rise arrival of clk_core there. That method gives 4.267 ns at the root and 4.142 ns at the top's registers at slow (simulation 4.268 and 4.148 ns), and 4.316 and 4.261 ns at fast (simulation 4.328 and 4.228 ns). The difference at the fast corner was not traced.

Cause
-----

Each nand pair of the muxes cancels its rise and fall only while both stages drive about the same load. Under load the nand2's series pull-down slows far more than its pull-up, so the falling edge comes late and the high phase grows. Two of the three pairs had most of their load on the second stage.

=============================================== =========== ============ ============
stage                                           load (fF)   slow (ps)    fast (ps)
=============================================== =========== ============ ============
``u_test_mux_pll/u_nand_func``                  8           -27.3        -14.0
``u_test_mux_pll/u_nand_out``                   61.5        +79.6        +38.5
``u_clock_mux/u_nand_pll``                      9           -8.0         -10.9
``u_clock_mux/u_nand_out``                      8           +23.3        +12.5
``u_test_mux_core/u_nand_func``                 10          -19.9        -11.7
``u_test_mux_core/u_nand_out`` (root)           19.6        +32.7        +16.8
root                                                        +80.4        +31.7
root buffer, ``sg13g2_buf_16``                  40          +8.7         +5.0
trunk, seven ``sg13g2_buf_16`` stages           12 to 250   +15.7        +14.0
five ``sg13g2_buf_2`` matching stages           3 to 12     +20.2        +7.8
``sg13g2_buf_4`` delay cell at a partition pin  137         -37.6        -16.5
=============================================== =========== ============ ============

Errors are the change of the high phase. The clk_pll test mux's output stage drove a 220 um net to the clock mux, an idle ``sg13g2_buf_16`` root buffer for clk_pll (which has no tree) and a local buffer, and its slow edges added about 15 ps more in the clock mux. Inside a partition, the tree builder uses only ``sg13g2_buf_8`` (it takes no inverters), and its ungated registers gain +44 to +54 ps at slow, the gated ones -17 to +9 ps behind the clock gate's -31 ps. At the top, one group's path took about twenty ``sg13g2_buf_2`` matching stages at about +4 ps each (+205 ps at its registers), and the extrapolator's clock gate, driving 90 fF of region wiring, took -85 ps with a 566 ps slew behind it.

Trial
-----

The trial anchors the clock mux and the core test mux beside ``u_test_mux_pll/u_nand_out``, builds no root buffer for clk_pll, starts the core and sys roots on a ``sg13g2_buf_2``, builds each trunk stage as an ``sg13g2_inv_8`` beside an ``sg13g2_inv_16``, matches groups with pairs of ``sg13g2_inv_2``, and gives a clock gate with split regions a ``sg13g2_buf_8`` beside it. Its first tree stage showed the flow's clock-inverter repair cloning the trunk inverters beside every load (628 ps slew), so the trunk is kept from it. A second one showed ``sg13g2_buf_1`` matching chains at -2 to -3 ps a stage once placed, which led to the inverter pairs.

=============================================== ============== ============== ============== ==============
tree stage, placement estimates                 before, slow   trial, slow    before, fast   trial, fast
=============================================== ============== ============== ============== ==============
root phase                                      4.267 ns       4.346 ns       4.316 ns       4.347 ns
shortest phase, top registers                   4.142 ns       4.310 ns       4.261 ns       4.328 ns
shortest phase, partition registers             4.171 ns       4.302 ns       4.267 ns       4.324 ns
clk_core skew over both levels                  0.557 ns       0.696 ns       0.413 ns       0.480 ns
worst clk_core slew                             566 ps         306 ps         319 ps         311 ps
=============================================== ============== ============== ============== ==============

The first trial met 4.3 ns by 2 ps at the partitions' ungated registers and missed the clk_core skew of 0.6 ns. Four more tree stages traced the skew to groups matched before their inverter stages were legalized (legalization moved them up to 55 um, 0.24 to 0.35 ns later than matched), and the slew to one trunk node driving seven branches over 2.6 mm. They match on legalized stages, give each group's branch a stage of its own, set root repeaters 450 um apart, drive each partition pin from an ``sg13g2_inv_8`` and an ``sg13g2_inv_16`` with the same stage count on all four, and count the partition's own insertion from its pin behind that driver rather than behind an ``sg13g2_buf_8`` (which had put the partition's registers 0.11 ns late at slow).

=============================================== ============== ============== ==============
tree stage, placement estimates                 before         first trial    fifth trial
=============================================== ============== ============== ==============
shortest phase, top registers, slow / fast      4.142 / 4.261  4.310 / 4.328  4.317 / 4.330
shortest phase, partition registers, slow/fast  4.171 / 4.267  4.302 / 4.324  4.306 / 4.324
clk_core skew over both levels, slow / fast     0.557 / 0.413  0.742 / 0.496  0.395 / 0.366
clk_core insertion, slow / fast                 4.680 / 2.314  4.396 / 2.271  4.279 / 2.216
clk_sys skew, slow / fast                       (not measured) 0.613 / 0.311  0.393 / 0.325
worst clk_core slew, slow / typical             566 / --       306 / 300      144 / 114
=============================================== ============== ============== ==============

The trials' skews and insertions are counted with the partition's insertion taken from its pin; the first column's still count it from behind an ``sg13g2_buf_8``, as the clean build's own tree stage does. The trials were not routed, and neither the rate-switch netlist run nor setup and hold were run on them. The ECO stage's clock matching was not changed to inverter pairs and was not run.

The changed plan was reviewed before any routed build (design review, clock distribution with inverter pairs). The review found the insertion and skew budgets sound and raised four serious points that are not yet fixed: the pin-matching hold fix would put a ``sg13g2_buf_4`` on a clk_core pin (-25 to -37 ps), the partition still sees no on-chip variation between its two clocks in reduced mode (about 0.25 ns at slow), the ECO stage's matching adds buffer stages and cannot take out inverter pairs, and no check reads the duty window at the partition pins on routed parasitics. The trials, the review and the changed plan are on a branch of their own (``duty``) and are not part of the build that this README reports.

The branch's distribution, with the partition of route 8 beneath it, was then taken by ``make`` through global routing. The clean build of d157b41 gives the comparison.

=============================================== ================== ==================
global-route stage, flow constraints            clean build        inverter pairs
=============================================== ================== ==================
overflow                                        0                  0
routing resources used                          28.07%             28.91%
wire length                                     5,401,951 um       5,554,548 um
setup after the stage's repair (slow)           -0.038 ns          +0.001 ns
hold endpoints repaired at the stage            100                80
tree-stage hold buffers                         639                466
=============================================== ================== ==================

Both builds' tree stages end at about -4.4 ns of setup on the scan input of ``u_regs/address_q[5]``, whose cause was not traced here; neither build shows it after the global-route stage. The branch's top was not detailed-routed, so sign-off, flat timing and the rate-switch netlist run have not been run on it.
