# ============================================================================
# config.tcl  pair engine implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The requirements start a partition at 50%. In the engine's first shape,
# 380 um wide for four engines side by side at the top, the matrix's
# traffic ran over one band on met2 and met4 and the global route
# overflowed there at 0.50 (Pair Engine Route, Run 5). A square engine of
# the same area gives the vertical layers 1.5 times the width: at 0.50 its
# global route used 80% of the tracks with 410 overflowing edges, against
# 83% and 2,900 in the narrow shape (Pair Engine Attempts, attempt c).
# The core is 1,220 sites (561.2 um) wide, about the square root of its
# area. The top places the four engines as two facing pairs.
set core_utilization  0.50
set core_sites        1220
set tapcell_distance  14
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer   met3
set pin_layer         met2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       5
set scan_max_length   1000

# ----------------------------------------------------------------------------
# Input protection
# ----------------------------------------------------------------------------
# The top's load buses pass all four engines' pin fields, and its antenna
# repair, seeing gate area and no diffusion on the engines' inputs, put
# 1,093 diodes into 150 x 100 um above the westmost engine, where the
# detailed route could not finish (Associator Route, Run 3). Each data
# input gets a diode beside its pin inside the engine, and the abstract
# declares its diffusion area.
set port_diode sky130_fd_sc_hd__diode_2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The matrix's row registers sit behind one clock gate a row and spread over
# 270 x 330 um. With the builder's leaf clusters their leaves spanned
# 200 x 300 um and the clock pins saw up to 272 ps at tt against 150 ps
# (Pair Engine Sign-off, Run 2). The engine takes the top's leaf clusters
# and level balancing. The top's buffers for far sink groups gave 223 of the
# matrix's sink groups an extra level behind their row and evaluation
# gates, and the transfers from evaluation to row registers then missed
# hold by 0.114 ns at the global route, which its repair could not mend;
# without them hold stood at +0.041 ns (Pair Engine Route, Run 8).
set cts_balance_levels         1
set cts_sink_cluster_size      12
set cts_sink_cluster_diameter  40
# The builder left 65 of its 99 level buffers and 68 of 157 subtree
# buffers over 50 um from the middle of their loads, up to 466 um; a leaf
# under a column gate stood 280 um from its six registers and drove them
# with 0.307 ns of slew through 0.179 pF at tt (Pair Engine Sign-off,
# Run 3). Tree buffers further than 20 um from the middle of their loads are
# moved there.
set cts_relocate_distance      20
# Clock wires are taken at twice the capacitance of the extraction rules
# without neighbours, the lower end of what the extraction of run 8 gave
# its clock leaves against placement (see cts.tcl).
set cts_wire_capacitance_scale 2.0
# The two output registers that the builder hung on level-two nets, early
# by 0.48 ns at ss, get a buffer each (see cts.tcl).
set cts_trunk_register_buffer  sky130_fd_sc_hd__clkbuf_8
# With the leaf buffers moved, leaves under the loader's and sorter's gates
# still spread 10 to 16 registers over up to 90 x 315 um, and the worst
# clock pin read 119 ps at tt on placement parasitics, where run 8 read
# 150 ps and sign-off 343 ps on its extraction (Pair Engine Route, Run 9).
# Leaves wider than 120 um (half perimeter) are split among copies of their
# buffer.
set cts_leaf_span              120
# The registers behind no gate, among them every port register, arrived
# 0.45 ns before the mean of all registers at ss against 0.3 ns (Pair
# Engine Sign-off, Run 4), where the tree stage's placement estimate of the
# same tree gave 0.23 ns. Gaps are scaled by 1.9 to the extraction's, and
# groups over 0.12 ns early get a delay chain (see cts.tcl).
set cts_gated_tolerance        0.12
set cts_gated_gap_scale        1.9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The matrix packs to the target density whatever the core's size, so the
# density is held six points above the start, where 0.40 over a 0.36 start
# spread the cells nearly evenly (Pair Engine Route, Run 6). Routability-
# driven placement inflated the matrix and lengthened the wiring by 7% for
# less gain. Repair keeps 0.3 ns of setup margin for the detailed router's
# detours.
set place_density     0.56
set setup_margin      0.3
set hold_margin       0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# With 0.10 and less on met2 to met4 the global route fitted every net
# along its shortest path, promised +0.004 ns, and the detailed route gave
# -3.16 ns on the detours it had to make (Pair Engine Route, Run 5). These
# adjustments leave the detailed router its pins and rails. The overflow
# that remains over the matrix (about 800 of 250,000 edges) is left to the
# detailed router, so that the global route's parasitics include the
# detours instead of hiding them. Slew and capacitance keep 30% for the
# longer routed wires.

set route_adjustments {met1 0.55 met2 0.35 met3 0.15 met4 0.1}
set route_allow_congestion 1
# Repair routes each changed net again at once. With overflow left, the
# router's 50 congestion iterations on each of those updates kept the
# first repair pass running for 30 minutes without one finished iteration.
set route_incremental_iterations 2
# Antenna repair at global route routes its nets again with the overflow
# above and took over 15 minutes a round; the detailed route's rounds
# repair the engine instead, as they did for run 5 (99 diodes on 19 nets).
set grt_antenna_iterations 0
set slew_margin 30
set cap_margin  30

# The extraction of the routed matrix gave its long nets 1.4 to 1.6 times
# the capacitance that the global route estimated (a row register's output
# 0.065 to 0.105 pF), and the path into a row gate's enable 2.3 ns more
# delay. Against route 10's extraction, every fifth net gave 1.32 over all,
# 1.4 to 1.5 on long nets and 0.84 on short ones. Repair at the global
# route counts the long nets' figure, since they set the paths it repairs.
set grt_capacitance_scale 1.5
set antenna_ratio_margin 30

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------
# The offset widens the time difference of all 36 evaluators. Taking frozen
# logic only within 60 um of the register that a cone feeds created 10,060
# gates, where taking it from anywhere in the engine created 4,011, and the
# same evaluator's logic spreads over more than 60 um (Pair Engine ECO,
# Run 1). New gates are placed by their nets, so a distant copy draws no
# wire across the matrix.
set eco_reuse_reach 1000
