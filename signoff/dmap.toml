# ------------------------------------------------------------------------------
# dmap.toml: sign-off configuration of the dmap block
# ------------------------------------------------------------------------------

include = "signoff/dmap.limits.toml"
design  = "design.json"

# A trial layout, such as a metal-only ECO, is judged on its own final.def
# and GDS with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/dmap.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Seven-metal platform
# ------------------------------------------------------------------------------

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef",
       "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make views writes each of them from the final layout
[[rebuilt]]
committed = "views/dmap.lef"
built     = "build/views/dmap.lef"

[[rebuilt]]
committed = "views/dmap_slow.lib"
built     = "build/views/dmap_slow.lib"

[[rebuilt]]
committed = "views/dmap_typical.lib"
built     = "build/views/dmap_typical.lib"

[[rebuilt]]
committed = "views/dmap_fast.lib"
built     = "build/views/dmap_fast.lib"

[[rebuilt]]
committed = "views/dmap_func.sdc"
built     = "build/views/dmap_func.sdc"

[[rebuilt]]
committed = "views/dmap_shift.sdc"
built     = "build/views/dmap_shift.sdc"

# ------------------------------------------------------------------------------
# Supply sources
# ------------------------------------------------------------------------------

# The block is fed only at the ends of its M7 straps on the north and south edges
# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_trans"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave treats both alike"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ahb_n"]
to     = ["u_core_reset_sync.first_stage_n", "u_core_reset_sync.second_stage_n",
          "u_ahb_reset_sync.first_stage_n", "u_ahb_reset_sync.second_stage_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ahb_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset directly and holds it while the clocks shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_toggle", "u_ahb_bridge.acknowledge_toggle"]
reason = "the access request and its acknowledge are level toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.second_stage_n", "u_ahb_reset_sync.second_stage_n", "u_ahb_bridge.u_core_status.second_stage"]
reason = "each half's reset status reaches the other half of the bridge through a two-stage synchronizer; the AHB half's includes its wait for the core's status"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.address", "u_ahb_bridge.strobe", "u_ahb_bridge.write", "u_ahb_bridge.write_data"]
reason = "address, strobes and write data are held while the request toggle crosses, and the core applies them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.core_read_data"]
to     = ["u_ahb_bridge.ahb_rdata"]
reason = "read data is held from the core's access until the AHB half has taken it on the synchronized acknowledge"

# Written by scripts/supply_sources.py from the routed DEF; do not edit
[power]
sources.VDD = [
  ["M7", 3.916, 0.500], ["M7", 3.916, 159.340], ["M7", 7.756, 0.500],
  ["M7", 7.756, 159.340], ["M7", 11.596, 0.500], ["M7", 11.596, 159.340],
  ["M7", 15.436, 0.500], ["M7", 15.436, 159.340], ["M7", 19.276, 0.500],
  ["M7", 19.276, 159.340], ["M7", 23.116, 0.500], ["M7", 23.116, 159.340],
  ["M7", 26.956, 0.500], ["M7", 26.956, 159.340], ["M7", 30.796, 0.500],
  ["M7", 30.796, 159.340], ["M7", 34.636, 0.500], ["M7", 34.636, 159.340],
  ["M7", 38.476, 0.500], ["M7", 38.476, 159.340], ["M7", 42.316, 0.500],
  ["M7", 42.316, 159.340], ["M7", 46.156, 0.500], ["M7", 46.156, 159.340],
  ["M7", 49.996, 0.500], ["M7", 49.996, 159.340], ["M7", 53.836, 0.500],
  ["M7", 53.836, 159.340], ["M7", 57.676, 0.500], ["M7", 57.676, 159.340],
  ["M7", 61.516, 0.500], ["M7", 61.516, 159.340], ["M7", 65.356, 0.500],
  ["M7", 65.356, 159.340], ["M7", 69.196, 0.500], ["M7", 69.196, 159.340],
  ["M7", 73.036, 0.500], ["M7", 73.036, 159.340], ["M7", 76.876, 0.500],
  ["M7", 76.876, 159.340], ["M7", 80.716, 0.500], ["M7", 80.716, 159.340],
  ["M7", 84.556, 0.500], ["M7", 84.556, 159.340], ["M7", 88.396, 0.500],
  ["M7", 88.396, 159.340], ["M7", 92.236, 0.500], ["M7", 92.236, 159.340],
  ["M7", 96.076, 0.500], ["M7", 96.076, 159.340], ["M7", 99.916, 0.500],
  ["M7", 99.916, 159.340], ["M7", 103.756, 0.500], ["M7", 103.756, 159.340],
  ["M7", 107.596, 0.500], ["M7", 107.596, 159.340], ["M7", 111.436, 0.500],
  ["M7", 111.436, 159.340], ["M7", 115.276, 0.500], ["M7", 115.276, 159.340],
  ["M7", 119.116, 0.500], ["M7", 119.116, 159.340], ["M7", 122.956, 0.500],
  ["M7", 122.956, 159.340], ["M7", 126.796, 0.500], ["M7", 126.796, 159.340],
  ["M7", 130.636, 0.500], ["M7", 130.636, 159.340], ["M7", 134.476, 0.500],
  ["M7", 134.476, 159.340], ["M7", 138.316, 0.500], ["M7", 138.316, 159.340],
  ["M7", 142.156, 0.500], ["M7", 142.156, 159.340], ["M7", 145.996, 0.500],
  ["M7", 145.996, 159.340], ["M7", 149.836, 0.500], ["M7", 149.836, 159.340],
  ["M7", 153.676, 0.500], ["M7", 153.676, 159.340], ["M7", 157.516, 0.500],
  ["M7", 157.516, 159.340], ["M7", 161.356, 0.500], ["M7", 161.356, 159.340],
  ["M7", 165.196, 0.500], ["M7", 165.196, 159.340], ["M7", 169.036, 0.500],
  ["M7", 169.036, 159.340], ["M7", 172.876, 0.500], ["M7", 172.876, 159.340],
  ["M7", 176.716, 0.500], ["M7", 176.716, 159.340], ["M7", 180.556, 0.500],
  ["M7", 180.556, 159.340], ["M7", 184.396, 0.500], ["M7", 184.396, 159.340],
  ["M7", 188.236, 0.500], ["M7", 188.236, 159.340], ["M7", 192.076, 0.500],
  ["M7", 192.076, 159.340], ["M7", 195.916, 0.500], ["M7", 195.916, 159.340],
  ["M7", 199.756, 0.500], ["M7", 199.756, 159.340], ["M7", 203.596, 0.500],
  ["M7", 203.596, 159.340], ["M7", 207.436, 0.500], ["M7", 207.436, 159.340],
  ["M7", 211.276, 0.500], ["M7", 211.276, 159.340], ["M7", 215.116, 0.500],
  ["M7", 215.116, 159.340], ["M7", 218.956, 0.500], ["M7", 218.956, 159.340],
  ["M7", 222.796, 0.500], ["M7", 222.796, 159.340], ["M7", 226.636, 0.500],
  ["M7", 226.636, 159.340], ["M7", 230.476, 0.500], ["M7", 230.476, 159.340],
  ["M7", 234.316, 0.500], ["M7", 234.316, 159.340],
]
sources.VSS = [
  ["M7", 4.556, 0.500], ["M7", 4.556, 159.340], ["M7", 8.396, 0.500],
  ["M7", 8.396, 159.340], ["M7", 12.236, 0.500], ["M7", 12.236, 159.340],
  ["M7", 16.076, 0.500], ["M7", 16.076, 159.340], ["M7", 19.916, 0.500],
  ["M7", 19.916, 159.340], ["M7", 23.756, 0.500], ["M7", 23.756, 159.340],
  ["M7", 27.596, 0.500], ["M7", 27.596, 159.340], ["M7", 31.436, 0.500],
  ["M7", 31.436, 159.340], ["M7", 35.276, 0.500], ["M7", 35.276, 159.340],
  ["M7", 39.116, 0.500], ["M7", 39.116, 159.340], ["M7", 42.956, 0.500],
  ["M7", 42.956, 159.340], ["M7", 46.796, 0.500], ["M7", 46.796, 159.340],
  ["M7", 50.636, 0.500], ["M7", 50.636, 159.340], ["M7", 54.476, 0.500],
  ["M7", 54.476, 159.340], ["M7", 58.316, 0.500], ["M7", 58.316, 159.340],
  ["M7", 62.156, 0.500], ["M7", 62.156, 159.340], ["M7", 65.996, 0.500],
  ["M7", 65.996, 159.340], ["M7", 69.836, 0.500], ["M7", 69.836, 159.340],
  ["M7", 73.676, 0.500], ["M7", 73.676, 159.340], ["M7", 77.516, 0.500],
  ["M7", 77.516, 159.340], ["M7", 81.356, 0.500], ["M7", 81.356, 159.340],
  ["M7", 85.196, 0.500], ["M7", 85.196, 159.340], ["M7", 89.036, 0.500],
  ["M7", 89.036, 159.340], ["M7", 92.876, 0.500], ["M7", 92.876, 159.340],
  ["M7", 96.716, 0.500], ["M7", 96.716, 159.340], ["M7", 100.556, 0.500],
  ["M7", 100.556, 159.340], ["M7", 104.396, 0.500], ["M7", 104.396, 159.340],
  ["M7", 108.236, 0.500], ["M7", 108.236, 159.340], ["M7", 112.076, 0.500],
  ["M7", 112.076, 159.340], ["M7", 115.916, 0.500], ["M7", 115.916, 159.340],
  ["M7", 119.756, 0.500], ["M7", 119.756, 159.340], ["M7", 123.596, 0.500],
  ["M7", 123.596, 159.340], ["M7", 127.436, 0.500], ["M7", 127.436, 159.340],
  ["M7", 131.276, 0.500], ["M7", 131.276, 159.340], ["M7", 135.116, 0.500],
  ["M7", 135.116, 159.340], ["M7", 138.956, 0.500], ["M7", 138.956, 159.340],
  ["M7", 142.796, 0.500], ["M7", 142.796, 159.340], ["M7", 146.636, 0.500],
  ["M7", 146.636, 159.340], ["M7", 150.476, 0.500], ["M7", 150.476, 159.340],
  ["M7", 154.316, 0.500], ["M7", 154.316, 159.340], ["M7", 158.156, 0.500],
  ["M7", 158.156, 159.340], ["M7", 161.996, 0.500], ["M7", 161.996, 159.340],
  ["M7", 165.836, 0.500], ["M7", 165.836, 159.340], ["M7", 169.676, 0.500],
  ["M7", 169.676, 159.340], ["M7", 173.516, 0.500], ["M7", 173.516, 159.340],
  ["M7", 177.356, 0.500], ["M7", 177.356, 159.340], ["M7", 181.196, 0.500],
  ["M7", 181.196, 159.340], ["M7", 185.036, 0.500], ["M7", 185.036, 159.340],
  ["M7", 188.876, 0.500], ["M7", 188.876, 159.340], ["M7", 192.716, 0.500],
  ["M7", 192.716, 159.340], ["M7", 196.556, 0.500], ["M7", 196.556, 159.340],
  ["M7", 200.396, 0.500], ["M7", 200.396, 159.340], ["M7", 204.236, 0.500],
  ["M7", 204.236, 159.340], ["M7", 208.076, 0.500], ["M7", 208.076, 159.340],
  ["M7", 211.916, 0.500], ["M7", 211.916, 159.340], ["M7", 215.756, 0.500],
  ["M7", 215.756, 159.340], ["M7", 219.596, 0.500], ["M7", 219.596, 159.340],
  ["M7", 223.436, 0.500], ["M7", 223.436, 159.340], ["M7", 227.276, 0.500],
  ["M7", 227.276, 159.340], ["M7", 231.116, 0.500], ["M7", 231.116, 159.340],
  ["M7", 234.956, 0.500], ["M7", 234.956, 159.340],
]
# End of the written part

# The workload run plays the worst load for the throughput figure first, and
# the mixed DSS load with collisions and MBSFN subframes after it; power is
# taken over the mixed load alone
workload = "test=workload"
from_ns  = "mixed_start_ns"
to_ns    = "mixed_end_ns"
