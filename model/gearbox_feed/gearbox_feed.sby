# ===========================================================================
# gearbox_feed.sby - holding register never empty when the carrier asks
# ===========================================================================

[tasks]
prove
late
cover

[options]
prove: mode prove
prove: depth 24
late:  mode bmc
late:  depth 260
cover: mode cover
cover: depth 260
multiclock on

[engines]
prove: smtbmc yices
late:  abc bmc3
cover: smtbmc yices

[script]
read_verilog kit_cells.v
read_verilog -formal lag_clk_mux.v lag_clk_dly.v lag_clk_gate.v lag_rst_sync.v lag_clkgen.v
read_verilog -formal lag_crc7.v link_sched.v car_gearbox.v
chformal -assert -remove link_sched
proc
expose car_gearbox/in_segment car_gearbox/spare_valid car_gearbox/words_left car_gearbox/hold_full
expose car_gearbox/abandon car_gearbox/flush car_gearbox/pend_valid car_gearbox/pend_fields
expose car_gearbox/read_left car_gearbox/read_busy car_gearbox/stage_valid car_gearbox/load_hold
expose car_gearbox/head_toggle car_gearbox/head_ack car_gearbox/head_ack_core car_gearbox/head_hdr
expose car_gearbox/hold_toggle car_gearbox/hold_ack car_gearbox/hold_ack_core
expose car_gearbox/credit car_gearbox/quiet car_gearbox/seen_in_segment car_gearbox/seen_last car_gearbox/seen_spare
expose car_gearbox/seen_quiet car_gearbox/seen_head_ack car_gearbox/seen_hold_ack car_gearbox/seen_credit
expose link_sched/read_pipe link_sched/read_sel link_sched/loaded link_sched/rest_q link_sched/size_words
read_verilog -formal -sv gearbox_feed.sv
late: chparam -set READ_DELAY 1 gearbox_feed
late: chformal -assert -remove gearbox_words
prep -top gearbox_feed
late: techmap t:$shiftx
late: setundef -zero

[files]
kit_cells.v
gearbox_feed.sv
../../rtl/lag_clk_mux.v
../../rtl/lag_clk_dly.v
../../rtl/lag_clk_gate.v
../../rtl/lag_rst_sync.v
../../rtl/lag_clkgen.v
../../rtl/lag_crc7.v
../../rtl/link_sched.v
../../rtl/car_gearbox.v
