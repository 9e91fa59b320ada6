# Written by flow/synth.tcl through make units
unit,instance,cells,area_um2,macros
bcjr_llr,u_bwd_llr,3473,459.0,0
bcjr_llr,u_fwd_llr,3475,453.5,0
apr_store,u_apr_store,150,20.4,4
bwd_store,u_bwd_store,186,25.0,1
fwd_store,u_fwd_store,331,43.4,2
bcjr_bwd,u_bwd,16366,1950.9,0
bcjr_fwd,u_fwd,16639,1946.6,0
bcjr_fetch,u_fetch,3844,434.3,0
bcjr_ctrl,u_ctrl,3382,435.1,0
apr_rx,u_apr_rx,257,35.2,0
ext_tx,u_ext_tx,3972,503.6,0
eq_store,u_eq_store,125,12.2,6
time_rx,u_time_rx,532,74.0,0
fde_apply,u_fde_apply,12471,1499.6,0
wgt_store,u_wgt_store,18,1.5,1
chan_est,u_chan_est,14493,1772.4,0
rx_store,u_rx_store,204,20.3,2
spec_rx,u_spec_rx,1328,173.8,0
clock_switch,u_clock_switch,103,18.7,0
flint_det,flint_det,8,1.2,0
