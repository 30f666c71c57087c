# Settings of the spare cell stage (flow/spares.tcl), apart from the flow's settings so
# that a change here reruns that stage alone

# The cells of a cluster by type, without the kit's prefix; each cluster has a tie cell
# too. The group beside the leaky change holds at least twice what the change needs
# there, by type (Isonzo-CS specification, section Spare cells): the decoder's part
# takes the payload and configuration registers with their hold multiplexers, the
# working registers' part those and update_stage[4], the bin update's part the kept
# register and the gates of the share and the subtraction.
set spare_mixes {
  decoder {sedfxtp_2 1 sdfrtp_2 1 mux2_2 1 nand2_2 2 nor2_2 2 inv_2 2 xor2_2 1 xnor2_2 1
           a21oi_2 1 o21ai_2 1 buf_2 2 clkdlybuf4s25_2 1 diode_2 3}
  acq     {sdfrtp_2 2 mux2_2 1 nand2_2 2 nor2_2 2 inv_2 2 xor2_2 1 xnor2_2 1
           a21oi_2 1 o21ai_2 1 buf_2 2 clkdlybuf4s25_2 1 diode_2 3}
  bins    {sedfxtp_2 2 mux2_2 1 nand2_2 4 nor2_2 3 inv_2 3 xor2_2 1 xnor2_2 2
           a21oi_2 2 o21ai_2 1 buf_2 1 clkdlybuf4s25_2 1 diode_2 2}
  channel {sedfxtp_2 1 sdfrtp_2 1 mux2_2 2 nand2_2 3 nor2_2 2 inv_2 3 xor2_2 1 xnor2_2 1
           a21oi_2 1 o21ai_2 1 buf_2 2 clkdlybuf4s25_2 1 diode_2 4}
}
# The group's parts: name (its mix), registers that anchor it, clusters. The bin
# update's part is anchored between the merge's input and the bin memories' read
# registers, which feed the byte select and the halving.
set spare_groups {
  decoder {u_pkt_if.u_decoder.payload_scale_shift* u_pkt_if.u_decoder.cfg_scale_shift*} 4
  acq     {u_acq_ctrl.scale_shift*} 4
  bins    {u_bin_comb.fresh_energy* u_bins0.rdata0* u_bins2.rdata0*} 6
}
# Reach of a group's cluster from its anchor, and least distance between two clusters, in um
set spare_group_reach 100.0
set spare_spacing 22.0
# Channel clusters: pitch along each channel's centre line, search around each point,
# and their least distance from a group cluster and from another channel's cluster
set spare_channel_pitch 200.0
set spare_channel_search 60.0
set spare_group_clearance 100.0
set spare_crossing_clearance 60.0
# Site search: tile and window for free area and overflow, grid step, free area needed
# as a multiple of the cluster's, weight of one track of overflow in um2
set spare_tile 5.0
set spare_window 20.0
# half width of the window in which the gaps for a cluster's flops are counted, in um
set spare_flop_window 40.0
set spare_search_step 5.0
set spare_free_ratio 1.5
set spare_overflow_weight 40.0
# weight of a um of distance from the anchor or channel point, in um2
set spare_distance_weight 4.0
# Free gaps: least width for a gate, and width that takes a flop, in um
set spare_gap_gate 2.3
set spare_gap_flop 16.0
# Spare flops that one clock leaf takes at most, and the farthest that a spare flop may
# lie from the centre of its leaf's sinks; a cluster without such a leaf has no flops.
set spare_leaf_added 4
set spare_leaf_reach 80.0
# Share of the base's worst leaf transition up to which a leaf takes spare flops
set spare_leaf_slew_share 0.97
# Rise of a leaf's own estimated transition up to which it takes spare flops. The
# placement's estimate misses the routed detour to a far flop: a two-sink leaf whose
# estimate rose from 0.181 to 0.219 ns with one flop 60 um away read 151.8 ps at tt in
# sign-off against 150 (run r122), where leaves that rose by 17% or less stayed under it.
set spare_leaf_slew_rise 1.20
# Extra distance, in um, of a scan link that is a register's output rather than a
# chain buffer's net of its own
set spare_shared_link_penalty 80.0
# and of a link whose flop is on another clock leaf than the cluster's first spare flop
set spare_other_leaf_penalty 40.0

