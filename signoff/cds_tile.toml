# ============================================================================
# cds_tile.toml
# Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/cds_tile.limits.toml"
design  = "designs/cds_tile.json"

[files]
synth = "build/cds_tile/1_synth.v"
odb   = "build/cds_tile/6_final.odb"
gds   = "build/cds_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cds_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cds_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Partition budgets (tile side of the top's ports and of the spine)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["unload*"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["out_*", "miss", "idle", "scan_out*"]
output_ns = [0.0, 0.700]

[[timing.port]]
name     = ["hold", "frame_start", "cfg_*", "rst_n", "tile_index*", "scan_in*"]
input_ns = [0.0, 0.500]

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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's reset is synchronous from the top's tree, so the tile has no test-mode logic; the port keeps the test ports of the plan alike at both levels"

# ----------------------------------------------------------------------------
# Tile-level bench of the output stage
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "cds_tile_tb"
files    = ["tests/cds_tile_tb.sv"]
plusargs = [
    "+test=burst +tile=2",
    "+test=burst +tile=5",
    "+test=backpressure +tile=1 +seed=1",
    "+test=backpressure +tile=6 +seed=2",
    "+test=catchup +tile=3 +seed=1",
    "+test=catchup +tile=4 +seed=2",
    "+test=reset +tile=7 +seed=1",
    "+test=reset +tile=0 +seed=2",
    "+test=random +tile=5 +seed=3",
]

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Rising clock edges 166 and 1318 of the workload run, the span in which all
# four bank ports transfer (power notes, section 4.1).
[power]
from_ns = 155.735
to_ns   = 1239.767
