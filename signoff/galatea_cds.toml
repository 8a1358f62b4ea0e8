# ============================================================================
# galatea_cds.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/galatea_cds.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/galatea_cds/1_synth.v"
odb   = "build/galatea_cds/6_final.odb"
gds   = "build/galatea_cds/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened tile, eight copies
# ----------------------------------------------------------------------------
[[macro]]
name = "cds_tile"
lef  = "build/cds_tile/views/cds_tile.lef"
gds  = "build/cds_tile/6_final.gds"
lib  = { slow = "build/cds_tile/views/cds_tile_SS.lib", typical = "build/cds_tile/views/cds_tile_TT.lib", fast = "build/cds_tile/views/cds_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/galatea_cds.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/galatea_cds.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["unload*"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["bank*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ahb_*", "hresetn"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["rst_n", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In functional mode rst_n and the scan ports carry nothing that is
# captured: each has a zero delay and a set_max_delay bound.
[[timing.port]]
name      = ["rst_n", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["ahb_*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Structure: fixed register bits and unused bus bits
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[30]", "ahb_hrdata[31]", "ahb_hreadyout", "ahb_hresp"]
reason = "the register map reads unused bits as 0, and every transfer completes in one cycle with an OKAY response"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a full word, sequential and non-sequential transfers are alike, and unused register bits are not stored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["cfg_valid_reg", "frame_active_reg", "u_cfg_cdc.acknowledge_reg", "u_cfg_cdc.request_reg"]
reason = "status flags and the configuration handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_tree.u_reset_sync.stage1_reg"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.held_*"]
reason = "held configuration words, loaded in the clk domain only once the synchronized request is seen"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
reason = "scan data reaches the tiles' chains only in shift mode; in functional mode scan_en is 0 and every scan mux takes its functional input"

# ----------------------------------------------------------------------------
# Drain-burst power
# ----------------------------------------------------------------------------
# At most 90% of the 84.616 mW that release 1.2 draws in the burst window
# (run base-13, power notes section 4.2)
[[goal]]
figure = "power_mw"
max    = 76.15

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Rising clock edges 166 and 1318 of the workload run, the span in which all
# four bank ports transfer (power notes, section 4.1).
[power]
from_ns = 155.735
to_ns   = 1239.767

# ----------------------------------------------------------------------------
# Static drop sources
# ----------------------------------------------------------------------------
# Generated by flow/galatea_cds/bumps.py (make top-bumps): points on the M9
# straps under each 16 um bump footprint of flow/galatea_cds/bump_map.csv.
[power.sources]
VDD = [
    ["M9", 10.100, 6.750],
    ["M9", 10.100, 10.750],
    ["M9", 10.100, 14.750],
    ["M9", 10.100, 18.750],
    ["M9", 15.500, 6.750],
    ["M9", 15.500, 10.750],
    ["M9", 15.500, 14.750],
    ["M9", 15.500, 18.750],
    ["M9", 20.900, 6.750],
    ["M9", 20.900, 10.750],
    ["M9", 20.900, 14.750],
    ["M9", 20.900, 18.750],
    ["M9", 112.700, 6.750],
    ["M9", 112.700, 10.750],
    ["M9", 112.700, 14.750],
    ["M9", 112.700, 18.750],
    ["M9", 118.100, 6.750],
    ["M9", 118.100, 10.750],
    ["M9", 118.100, 14.750],
    ["M9", 118.100, 18.750],
    ["M9", 209.900, 6.750],
    ["M9", 209.900, 10.750],
    ["M9", 209.900, 14.750],
    ["M9", 209.900, 18.750],
    ["M9", 215.300, 6.750],
    ["M9", 215.300, 10.750],
    ["M9", 215.300, 14.750],
    ["M9", 215.300, 18.750],
    ["M9", 220.700, 6.750],
    ["M9", 220.700, 10.750],
    ["M9", 220.700, 14.750],
    ["M9", 220.700, 18.750],
    ["M9", 312.500, 6.750],
    ["M9", 312.500, 10.750],
    ["M9", 312.500, 14.750],
    ["M9", 312.500, 18.750],
    ["M9", 317.900, 6.750],
    ["M9", 317.900, 10.750],
    ["M9", 317.900, 14.750],
    ["M9", 317.900, 18.750],
    ["M9", 409.700, 6.750],
    ["M9", 409.700, 10.750],
    ["M9", 409.700, 14.750],
    ["M9", 409.700, 18.750],
    ["M9", 415.100, 6.750],
    ["M9", 415.100, 10.750],
    ["M9", 415.100, 14.750],
    ["M9", 415.100, 18.750],
    ["M9", 420.500, 6.750],
    ["M9", 420.500, 10.750],
    ["M9", 420.500, 14.750],
    ["M9", 420.500, 18.750],
    ["M9", 58.700, 56.750],
    ["M9", 58.700, 60.750],
    ["M9", 58.700, 64.750],
    ["M9", 58.700, 68.750],
    ["M9", 64.100, 56.750],
    ["M9", 64.100, 60.750],
    ["M9", 64.100, 64.750],
    ["M9", 64.100, 68.750],
    ["M9", 69.500, 56.750],
    ["M9", 69.500, 60.750],
    ["M9", 69.500, 64.750],
    ["M9", 69.500, 68.750],
    ["M9", 161.300, 56.750],
    ["M9", 161.300, 60.750],
    ["M9", 161.300, 64.750],
    ["M9", 161.300, 68.750],
    ["M9", 166.700, 56.750],
    ["M9", 166.700, 60.750],
    ["M9", 166.700, 64.750],
    ["M9", 166.700, 68.750],
    ["M9", 258.500, 56.750],
    ["M9", 258.500, 60.750],
    ["M9", 258.500, 64.750],
    ["M9", 258.500, 68.750],
    ["M9", 263.900, 56.750],
    ["M9", 263.900, 60.750],
    ["M9", 263.900, 64.750],
    ["M9", 263.900, 68.750],
    ["M9", 269.300, 56.750],
    ["M9", 269.300, 60.750],
    ["M9", 269.300, 64.750],
    ["M9", 269.300, 68.750],
    ["M9", 361.100, 56.750],
    ["M9", 361.100, 60.750],
    ["M9", 361.100, 64.750],
    ["M9", 361.100, 68.750],
    ["M9", 366.500, 56.750],
    ["M9", 366.500, 60.750],
    ["M9", 366.500, 64.750],
    ["M9", 366.500, 68.750],
    ["M9", 458.300, 56.750],
    ["M9", 458.300, 60.750],
    ["M9", 458.300, 64.750],
    ["M9", 458.300, 68.750],
    ["M9", 463.700, 56.750],
    ["M9", 463.700, 60.750],
    ["M9", 463.700, 64.750],
    ["M9", 463.700, 68.750],
    ["M9", 469.100, 56.750],
    ["M9", 469.100, 60.750],
    ["M9", 469.100, 64.750],
    ["M9", 469.100, 68.750],
    ["M9", 10.100, 106.750],
    ["M9", 10.100, 110.750],
    ["M9", 10.100, 114.750],
    ["M9", 10.100, 118.750],
    ["M9", 15.500, 106.750],
    ["M9", 15.500, 110.750],
    ["M9", 15.500, 114.750],
    ["M9", 15.500, 118.750],
    ["M9", 20.900, 106.750],
    ["M9", 20.900, 110.750],
    ["M9", 20.900, 114.750],
    ["M9", 20.900, 118.750],
    ["M9", 112.700, 106.750],
    ["M9", 112.700, 110.750],
    ["M9", 112.700, 114.750],
    ["M9", 112.700, 118.750],
    ["M9", 118.100, 106.750],
    ["M9", 118.100, 110.750],
    ["M9", 118.100, 114.750],
    ["M9", 118.100, 118.750],
    ["M9", 209.900, 106.750],
    ["M9", 209.900, 110.750],
    ["M9", 209.900, 114.750],
    ["M9", 209.900, 118.750],
    ["M9", 215.300, 106.750],
    ["M9", 215.300, 110.750],
    ["M9", 215.300, 114.750],
    ["M9", 215.300, 118.750],
    ["M9", 220.700, 106.750],
    ["M9", 220.700, 110.750],
    ["M9", 220.700, 114.750],
    ["M9", 220.700, 118.750],
    ["M9", 312.500, 106.750],
    ["M9", 312.500, 110.750],
    ["M9", 312.500, 114.750],
    ["M9", 312.500, 118.750],
    ["M9", 317.900, 106.750],
    ["M9", 317.900, 110.750],
    ["M9", 317.900, 114.750],
    ["M9", 317.900, 118.750],
    ["M9", 409.700, 106.750],
    ["M9", 409.700, 110.750],
    ["M9", 409.700, 114.750],
    ["M9", 409.700, 118.750],
    ["M9", 415.100, 106.750],
    ["M9", 415.100, 110.750],
    ["M9", 415.100, 114.750],
    ["M9", 415.100, 118.750],
    ["M9", 420.500, 106.750],
    ["M9", 420.500, 110.750],
    ["M9", 420.500, 114.750],
    ["M9", 420.500, 118.750],
    ["M9", 58.700, 156.750],
    ["M9", 58.700, 160.750],
    ["M9", 58.700, 164.750],
    ["M9", 58.700, 168.750],
    ["M9", 64.100, 156.750],
    ["M9", 64.100, 160.750],
    ["M9", 64.100, 164.750],
    ["M9", 64.100, 168.750],
    ["M9", 69.500, 156.750],
    ["M9", 69.500, 160.750],
    ["M9", 69.500, 164.750],
    ["M9", 69.500, 168.750],
    ["M9", 161.300, 156.750],
    ["M9", 161.300, 160.750],
    ["M9", 161.300, 164.750],
    ["M9", 161.300, 168.750],
    ["M9", 166.700, 156.750],
    ["M9", 166.700, 160.750],
    ["M9", 166.700, 164.750],
    ["M9", 166.700, 168.750],
    ["M9", 258.500, 156.750],
    ["M9", 258.500, 160.750],
    ["M9", 258.500, 164.750],
    ["M9", 258.500, 168.750],
    ["M9", 263.900, 156.750],
    ["M9", 263.900, 160.750],
    ["M9", 263.900, 164.750],
    ["M9", 263.900, 168.750],
    ["M9", 269.300, 156.750],
    ["M9", 269.300, 160.750],
    ["M9", 269.300, 164.750],
    ["M9", 269.300, 168.750],
    ["M9", 361.100, 156.750],
    ["M9", 361.100, 160.750],
    ["M9", 361.100, 164.750],
    ["M9", 361.100, 168.750],
    ["M9", 366.500, 156.750],
    ["M9", 366.500, 160.750],
    ["M9", 366.500, 164.750],
    ["M9", 366.500, 168.750],
    ["M9", 458.300, 156.750],
    ["M9", 458.300, 160.750],
    ["M9", 458.300, 164.750],
    ["M9", 458.300, 168.750],
    ["M9", 463.700, 156.750],
    ["M9", 463.700, 160.750],
    ["M9", 463.700, 164.750],
    ["M9", 463.700, 168.750],
    ["M9", 469.100, 156.750],
    ["M9", 469.100, 160.750],
    ["M9", 469.100, 164.750],
    ["M9", 469.100, 168.750],
]
VSS = [
    ["M9", 61.400, 6.750],
    ["M9", 61.400, 10.750],
    ["M9", 61.400, 14.750],
    ["M9", 61.400, 18.750],
    ["M9", 66.800, 6.750],
    ["M9", 66.800, 10.750],
    ["M9", 66.800, 14.750],
    ["M9", 66.800, 18.750],
    ["M9", 158.600, 6.750],
    ["M9", 158.600, 10.750],
    ["M9", 158.600, 14.750],
    ["M9", 158.600, 18.750],
    ["M9", 164.000, 6.750],
    ["M9", 164.000, 10.750],
    ["M9", 164.000, 14.750],
    ["M9", 164.000, 18.750],
    ["M9", 169.400, 6.750],
    ["M9", 169.400, 10.750],
    ["M9", 169.400, 14.750],
    ["M9", 169.400, 18.750],
    ["M9", 261.200, 6.750],
    ["M9", 261.200, 10.750],
    ["M9", 261.200, 14.750],
    ["M9", 261.200, 18.750],
    ["M9", 266.600, 6.750],
    ["M9", 266.600, 10.750],
    ["M9", 266.600, 14.750],
    ["M9", 266.600, 18.750],
    ["M9", 358.400, 6.750],
    ["M9", 358.400, 10.750],
    ["M9", 358.400, 14.750],
    ["M9", 358.400, 18.750],
    ["M9", 363.800, 6.750],
    ["M9", 363.800, 10.750],
    ["M9", 363.800, 14.750],
    ["M9", 363.800, 18.750],
    ["M9", 369.200, 6.750],
    ["M9", 369.200, 10.750],
    ["M9", 369.200, 14.750],
    ["M9", 369.200, 18.750],
    ["M9", 461.000, 6.750],
    ["M9", 461.000, 10.750],
    ["M9", 461.000, 14.750],
    ["M9", 461.000, 18.750],
    ["M9", 466.400, 6.750],
    ["M9", 466.400, 10.750],
    ["M9", 466.400, 14.750],
    ["M9", 466.400, 18.750],
    ["M9", 7.400, 56.750],
    ["M9", 7.400, 60.750],
    ["M9", 7.400, 64.750],
    ["M9", 7.400, 68.750],
    ["M9", 12.800, 56.750],
    ["M9", 12.800, 60.750],
    ["M9", 12.800, 64.750],
    ["M9", 12.800, 68.750],
    ["M9", 18.200, 56.750],
    ["M9", 18.200, 60.750],
    ["M9", 18.200, 64.750],
    ["M9", 18.200, 68.750],
    ["M9", 110.000, 56.750],
    ["M9", 110.000, 60.750],
    ["M9", 110.000, 64.750],
    ["M9", 110.000, 68.750],
    ["M9", 115.400, 56.750],
    ["M9", 115.400, 60.750],
    ["M9", 115.400, 64.750],
    ["M9", 115.400, 68.750],
    ["M9", 120.800, 56.750],
    ["M9", 120.800, 60.750],
    ["M9", 120.800, 64.750],
    ["M9", 120.800, 68.750],
    ["M9", 212.600, 56.750],
    ["M9", 212.600, 60.750],
    ["M9", 212.600, 64.750],
    ["M9", 212.600, 68.750],
    ["M9", 218.000, 56.750],
    ["M9", 218.000, 60.750],
    ["M9", 218.000, 64.750],
    ["M9", 218.000, 68.750],
    ["M9", 309.800, 56.750],
    ["M9", 309.800, 60.750],
    ["M9", 309.800, 64.750],
    ["M9", 309.800, 68.750],
    ["M9", 315.200, 56.750],
    ["M9", 315.200, 60.750],
    ["M9", 315.200, 64.750],
    ["M9", 315.200, 68.750],
    ["M9", 320.600, 56.750],
    ["M9", 320.600, 60.750],
    ["M9", 320.600, 64.750],
    ["M9", 320.600, 68.750],
    ["M9", 412.400, 56.750],
    ["M9", 412.400, 60.750],
    ["M9", 412.400, 64.750],
    ["M9", 412.400, 68.750],
    ["M9", 417.800, 56.750],
    ["M9", 417.800, 60.750],
    ["M9", 417.800, 64.750],
    ["M9", 417.800, 68.750],
    ["M9", 61.400, 106.750],
    ["M9", 61.400, 110.750],
    ["M9", 61.400, 114.750],
    ["M9", 61.400, 118.750],
    ["M9", 66.800, 106.750],
    ["M9", 66.800, 110.750],
    ["M9", 66.800, 114.750],
    ["M9", 66.800, 118.750],
    ["M9", 158.600, 106.750],
    ["M9", 158.600, 110.750],
    ["M9", 158.600, 114.750],
    ["M9", 158.600, 118.750],
    ["M9", 164.000, 106.750],
    ["M9", 164.000, 110.750],
    ["M9", 164.000, 114.750],
    ["M9", 164.000, 118.750],
    ["M9", 169.400, 106.750],
    ["M9", 169.400, 110.750],
    ["M9", 169.400, 114.750],
    ["M9", 169.400, 118.750],
    ["M9", 261.200, 106.750],
    ["M9", 261.200, 110.750],
    ["M9", 261.200, 114.750],
    ["M9", 261.200, 118.750],
    ["M9", 266.600, 106.750],
    ["M9", 266.600, 110.750],
    ["M9", 266.600, 114.750],
    ["M9", 266.600, 118.750],
    ["M9", 358.400, 106.750],
    ["M9", 358.400, 110.750],
    ["M9", 358.400, 114.750],
    ["M9", 358.400, 118.750],
    ["M9", 363.800, 106.750],
    ["M9", 363.800, 110.750],
    ["M9", 363.800, 114.750],
    ["M9", 363.800, 118.750],
    ["M9", 369.200, 106.750],
    ["M9", 369.200, 110.750],
    ["M9", 369.200, 114.750],
    ["M9", 369.200, 118.750],
    ["M9", 461.000, 106.750],
    ["M9", 461.000, 110.750],
    ["M9", 461.000, 114.750],
    ["M9", 461.000, 118.750],
    ["M9", 466.400, 106.750],
    ["M9", 466.400, 110.750],
    ["M9", 466.400, 114.750],
    ["M9", 466.400, 118.750],
    ["M9", 7.400, 156.750],
    ["M9", 7.400, 160.750],
    ["M9", 7.400, 164.750],
    ["M9", 7.400, 168.750],
    ["M9", 12.800, 156.750],
    ["M9", 12.800, 160.750],
    ["M9", 12.800, 164.750],
    ["M9", 12.800, 168.750],
    ["M9", 18.200, 156.750],
    ["M9", 18.200, 160.750],
    ["M9", 18.200, 164.750],
    ["M9", 18.200, 168.750],
    ["M9", 110.000, 156.750],
    ["M9", 110.000, 160.750],
    ["M9", 110.000, 164.750],
    ["M9", 110.000, 168.750],
    ["M9", 115.400, 156.750],
    ["M9", 115.400, 160.750],
    ["M9", 115.400, 164.750],
    ["M9", 115.400, 168.750],
    ["M9", 120.800, 156.750],
    ["M9", 120.800, 160.750],
    ["M9", 120.800, 164.750],
    ["M9", 120.800, 168.750],
    ["M9", 212.600, 156.750],
    ["M9", 212.600, 160.750],
    ["M9", 212.600, 164.750],
    ["M9", 212.600, 168.750],
    ["M9", 218.000, 156.750],
    ["M9", 218.000, 160.750],
    ["M9", 218.000, 164.750],
    ["M9", 218.000, 168.750],
    ["M9", 309.800, 156.750],
    ["M9", 309.800, 160.750],
    ["M9", 309.800, 164.750],
    ["M9", 309.800, 168.750],
    ["M9", 315.200, 156.750],
    ["M9", 315.200, 160.750],
    ["M9", 315.200, 164.750],
    ["M9", 315.200, 168.750],
    ["M9", 320.600, 156.750],
    ["M9", 320.600, 160.750],
    ["M9", 320.600, 164.750],
    ["M9", 320.600, 168.750],
    ["M9", 412.400, 156.750],
    ["M9", 412.400, 160.750],
    ["M9", 412.400, 164.750],
    ["M9", 412.400, 168.750],
    ["M9", 417.800, 156.750],
    ["M9", 417.800, 160.750],
    ["M9", 417.800, 164.750],
    ["M9", 417.800, 168.750],
]
