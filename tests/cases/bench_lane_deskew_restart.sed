# ===========================================================================
# bench_lane_deskew_restart.sed  One-line fault that the bench must catch:
#                                the search restart keeps the buffer
# ===========================================================================
# file: rtl/lane/lane_deskew.sv
# level: iller_lane

s/^\( *assign clear *= !core_rst_n | !dsk_locked\) | restart_request;$/\1;/
