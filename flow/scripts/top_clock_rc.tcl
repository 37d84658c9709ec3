# Top clock wire values

# Take the placement estimate's own values until a routed top is fitted
# These are the platform's signal value, which the placement estimate gives
# to leaf clock nets, and M5's value for the nets above them. On engine-14
# the placement estimate put 3,603 fF on the clock nets against 3,390 fF
# extracted and 4,281 fF by the global-route estimate (views-01).
# make clock-rc-table CLOCK_RC_FIT=flow/scripts/top_clock_rc.tcl fits new
# values on a routed top and writes them here.
set ::btc_clock_wire_rc {
  leaf {h_res 3.23151e-02 h_cap 1.73323e-01 v_res 3.23151e-02 v_cap 1.73323e-01}
  nonleaf {h_res 1.93005e-02 h_cap 1.71593e-01 v_res 1.93005e-02 v_cap 1.71593e-01}
}
