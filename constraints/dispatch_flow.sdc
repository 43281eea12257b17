# dispatch, as the implementation flow reads it: functional clocks with
# scan_en left free, so that the scan paths it selects are repaired too
source constraints/clocks_func.sdc
source constraints/dispatch_ports.sdc
source constraints/ring_crossing.sdc

# scan_en is held through whole shift and capture phases. It gets a clock
# here only so that it is constrained, and a zero delay keeps the resizer
# from building its tree for speed.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Hold on the pipe request valid ports. Flat timing reads these ports well
# below the partition's own hold figure: the top's clock trunk to the
# dispatch and its on-chip variation lie outside the partition, and the
# partition's timing view has none of its own. In run 55 flat timing read
# pipe3_req_valid 14.3 ps below the partition's figure (+15.8 ps alone,
# +1.5 ps flat), and in a trial top on run 56's partitions pipe0_req_valid
# 24.4 ps below it (+14.4 ps alone, -10.0 ps flat into u_reorder0's
# allocation register). The top cannot add that delay: each valid fans out
# inside the dispatch both to the setup-critical lane logic and to
# registers with 160 to 230 ps of setup to spare (the lane's in_valid, the
# reorder buffer's allocation and tag registers), and its delay is only
# free on the second kind. The flow therefore repairs hold on these ports
# as if they arrived 25 ps earlier than their budget, so the hold buffers
# land on those short branches inside the partition; sign-off keeps the
# budget of 0 ps.
set_input_delay {*}$core_clock -min -25 [get_ports pipe*_req_valid]
