# ----------------------------------------------------------------------------
# config.tcl: settings of the timing ECO rounds
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Target and limit
# ----------------------------------------------------------------------------

set eco_period           8.333
set eco_limit_percent    4.0

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# Share of the limit that each round may spend, in percent of the frozen
# base's instances. A round's budget is the sum of its share and the shares
# before it, so whatever a round leaves carries over. Round 1 gets the
# sizing and pin swaps, which bought the most slack per cell on run R5's
# route (trial E3 at 8.695 ns: 1,267 resized cells and 466 pin swaps took
# setup from -3.02 to -1.00 ns), and the hold repair of the base. Round 2
# gets as much again, because it works on the first extraction of round 1's
# changes and is the first to buffer. Rounds 3 to 5 share the last 1% for
# what the route before each gives back: in trial RT7 (rounds 1 to 3 with
# 1.5, 1.5 and 1%) round 3 read +0.181 ns on its estimate and -0.018 ns,
# two endpoints, on its extraction, with 0.905% spent, and round 4 +0.252
# and -0.032 ns, with 0.945% spent.
set eco_round_share      {1 1.5 2 1.5 3 0.5 4 0.25 5 0.25}

# Part of each round's budget held back from the setup moves: the hold
# repair's delay cells (214 on trial E3) and the antenna diodes of the route
# of the changed nets.
set eco_hold_reserve     0.40
set eco_route_reserve    0.10

# ----------------------------------------------------------------------------
# Setup moves
# ----------------------------------------------------------------------------

# Each step is one move sequence of repair_timing, run in bounded chunks on
# the worst endpoints until the budget, the gain or the chunk count ends it.
# Buffering and cloning wait until a round can see the extracted result of
# the sizing. No round removes buffers (see the setup moves in
# eco/round.tcl). A move that has no cost below stops the round.
#
# No round swaps pins: in round 1 of trial RT3 the swap step lost 0.564 ns
# of TNS and took the worst slack from -0.139 to -0.190 ns on the estimate,
# and repair_timing kept the swaps. Round 3 buffers as well: after round
# 2's route in trial RT5 the one endpoint left (-0.087 ns) ends on an
# xnor2_1, the kit's only XNOR2, driving 0.07 pF to its register, which no
# resizing can mend.
#
# Each round starts with the weak stages (eco/wire.tcl): a cell that has no
# larger size and drives a long wire gets a buffer beside it. Run alone on
# round 1 of trial RT6 (not routed), its first buffer took
# u_nbr.down_even_products[0][79] from -0.230 to +0.370 ns, and its 53
# buffers took the worst slack from -0.230 to -0.043 ns and TNS from -0.779
# to -0.114 ns on the estimate, in 4 s.
set eco_round_moves {
  1 {wire sizeup}
  2 {wire sizeup {buffer split}}
  3 {wire sizeup {buffer split}}
  4 {wire sizeup {buffer split}}
  5 {wire sizeup {buffer split}}
}

# Instances that one move can disturb at most; a rebuffer may place a short
# chain. A pin swap changes only the wires, so it spends no budget.
set eco_move_cost        {wire 1 sizeup 1 swap 0 buffer 4 split 1 clone 1}

# Weak-stage buffers that one round may place at most
set eco_wire_buffers     100

# Margins over the estimate of the changed nets, from what the estimate
# lost to the routed extraction: 0.34 ns of setup in round 1's trial RT1,
# 0.15 to 0.19 ns in the base's ECO stage (flow/config_eco.tcl), and hold
# ended 0.02 to 0.04 ns under its margin.
# SRAM inputs whose slew at the slow corner exceeds this bound get a buffer
# after the hold repair (flow/eco_repairs.tcl). The base's ECO stage uses
# 0.40 ns for nets timed on the estimate; a round reads the extraction, and
# at 0.40 ns round 1 of trial RT3 buffered 137 inputs for their slew where
# E7's sign-off had found 2 over the SRAM's limit of 0.595 ns.
set eco_macro_input_slew 0.55
set eco_setup_margin     0.25
set eco_hold_margin      0.08
set eco_passes           5
set eco_max_chunks       12
set eco_min_gain         0.5
set eco_min_wns_gain     0.01
