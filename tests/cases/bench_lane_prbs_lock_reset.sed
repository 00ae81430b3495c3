# ===========================================================================
# bench_lane_prbs_lock_reset.sed  One-line fault that the bench must catch:
#                                 the datapath reset sets PRBS lock
# ===========================================================================
# file: rtl/lane/lane_prbs.sv
# level: iller_lane

/if (!datapath_rst_n) begin/,/end else begin/s/^\( *prbs_lock *<= *\)1'b0;$/\11'b1;/
