Setup endpoints of release 2.0 that fail at 0.9 ns
===================================================

Written by ``make endpoint-table`` (scripts/endpoint_table.py) from sign-off's func SS timing
tables under signoff/zanzibar_prml_fast.toml: before is run ``slack-30-before`` (release 2.0's
layout, GDS ``f14570e9ee46``), after is run ``signoff-30-fast`` (release 3.0's layout). Slacks in ps,
units by the first two instance levels of the endpoint.

====================== ============== ================= ============= ================ ===============
unit                   failing before worst before (ps) failing after worst after (ps) not timed after
====================== ============== ================= ============= ================ ===============
u_frontend.u_fir       58             -60.6             0             38.8             0              
u_timing.u_filter      24             -52.5             0             25.3             0              
u_timing.u_nco         20             -49.7             0             29.5             0              
u_timing.u_interp      18             -60.6             0             35.7             0              
u_frontend.u_trim      11             -57.3             0             44.0             0              
u_timing.u_detect      7              -55.9             0             20.8             0              
u_timing.u_slicer      5              -45.7             0             35.5             0              
u_detector.u_surv_ram0 2              -10.5             0             248.1            0              
u_detector.u_surv_ram1 2              -18.8             0             246.2            0              
u_detector.u_surv_ram2 2              -18.8             0             228.5            0              
u_detector.u_surv_ram3 2              -20.9             0             231.8            0              
all                    151            -60.6             0             20.8             0              
====================== ============== ================= ============= ================ ===============

endpoint_table: 151 endpoints fail before, 0 of them after, 0 not timed after
