# Written by flow/synth.tcl through make units
unit,instance,cells,area_um2,macros
bcjr_llr,u_bwd_llr,3112,413.9,0
bcjr_llr,u_fwd_llr,3209,418.7,0
apr_store,u_apr_store,150,20.5,4
bwd_store,u_bwd_store,186,25.0,1
fwd_store,u_fwd_store,331,43.4,2
bcjr_bwd,u_bwd,15319,1837.8,0
bcjr_fwd,u_fwd,16271,1917.2,0
bcjr_fetch,u_fetch,3844,434.3,0
bcjr_ctrl,u_ctrl,3351,432.6,0
apr_rx,u_apr_rx,254,35.2,0
ext_tx,u_ext_tx,3977,503.8,0
eq_store,u_eq_store,125,12.5,6
time_rx,u_time_rx,526,73.4,0
fde_apply,u_fde_apply,12454,1497.7,0
wgt_store,u_wgt_store,18,1.5,1
chan_est,u_chan_est,14773,1811.0,0
rx_store,u_rx_store,204,20.3,2
spec_rx,u_spec_rx,1588,208.9,0
clock_switch,u_clock_switch,102,17.7,0
flint_det,flint_det,8,1.2,0
