include = "signoff/cde_lane.limits.toml"
design = "designs/cde_lane.json"

# the layout without its extension, which a metal-only change replaces by its own (make eco-signoff)
[vars]
layout = "build/cde_lane/final"

[files]
synth = "build/cde_lane/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/cde_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_lane.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cde_lane.capture.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# budgets of the east ports, shared with the top (the specification, section Budgets between the lane and the top)
[[timing.port]]
name = ["cfb_valid", "cfb_index", "cfb_data"]
modes = ["func"]
input_ns = [0.02, 0.35]

[[timing.port]]
name = ["lo_valid", "lo_data", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.65]

# the capture mode runs on the scan clock of the shift mode, which the limits name for shift only
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# in the test modes every port but the held resets has the tester's budget on the scan clock
[[timing.port]]
name = ["core_rst_n", "lnk_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.2, 0.5]

[[timing.port]]
name = ["cfb_*", "lnk_data", "lnk_frame", "scan_in", "scan_en", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.2, 2.0]

[[timing.port]]
name = ["lo_*", "sts_*", "scan_out"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]

# crossings into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.block_count_gray"]
to = ["u_block_sync.u_count_sync.stage"]
stages = 3
reason = "Gray count of complete blocks from the link domain, one stage more than the link clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.frame_error_toggle"]
to = ["u_block_sync.u_error_sync.stage"]
reason = "toggle of each frame error from the link domain"

[[crossing]]
scheme = "synchroniser"
from = ["lnk_rst_n"]
to = ["u_link_clear_sync.stage"]
modes = ["func"]
reason = "the link reset, taken into the core domain as a synchronous clear"

# asynchronous resets, released through a synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized by cde_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports straight to the registers, so that scan controls them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["capture"]
reason = "test_mode passes the reset ports straight to the registers, and the tester holds them inactive through every capture"

# scan is stitched by the layout; in the func mode the enable holds every flop on its functional input
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

# the lane is fed where the top's M7 straps cross its M6 straps, every 5.4 um along each strap
# (the sources are written by flow/power_sources.py from the routed layouts: make power-sources)
[power]
sources.VDD = [
  ["M6", 4.788, 1.977], ["M6", 10.188, 1.977], ["M6", 15.588, 1.977], ["M6", 20.988, 1.977], ["M6", 26.388, 1.977], ["M6", 31.788, 1.977], ["M6", 37.188, 1.977], ["M6", 42.588, 1.977], ["M6", 47.988, 1.977], ["M6", 53.388, 1.977], ["M6", 58.788, 1.977], ["M6", 64.188, 1.977], ["M6", 69.588, 1.977], ["M6", 74.988, 1.977], ["M6", 80.388, 1.977], ["M6", 85.788, 1.977], ["M6", 91.188, 1.977], ["M6", 96.588, 1.977], ["M6", 101.988, 1.977], ["M6", 107.388, 1.977], ["M6", 112.788, 1.977], ["M6", 118.188, 1.977], ["M6", 123.588, 1.977], ["M6", 128.988, 1.977], ["M6", 134.388, 1.977], ["M6", 139.788, 1.977], ["M6", 145.188, 1.977], ["M6", 150.588, 1.977], ["M6", 155.988, 1.977], ["M6", 161.388, 1.977], ["M6", 166.788, 1.977], ["M6", 172.188, 1.977], ["M6", 177.588, 1.977],
  ["M6", 4.788, 7.377], ["M6", 10.188, 7.377], ["M6", 15.588, 7.377], ["M6", 20.988, 7.377], ["M6", 26.388, 7.377], ["M6", 31.788, 7.377], ["M6", 37.188, 7.377], ["M6", 42.588, 7.377], ["M6", 47.988, 7.377], ["M6", 53.388, 7.377], ["M6", 58.788, 7.377], ["M6", 64.188, 7.377], ["M6", 69.588, 7.377], ["M6", 74.988, 7.377], ["M6", 80.388, 7.377], ["M6", 85.788, 7.377], ["M6", 91.188, 7.377], ["M6", 96.588, 7.377], ["M6", 101.988, 7.377], ["M6", 107.388, 7.377], ["M6", 112.788, 7.377], ["M6", 118.188, 7.377], ["M6", 123.588, 7.377], ["M6", 128.988, 7.377], ["M6", 134.388, 7.377], ["M6", 139.788, 7.377], ["M6", 145.188, 7.377], ["M6", 150.588, 7.377], ["M6", 155.988, 7.377], ["M6", 161.388, 7.377], ["M6", 166.788, 7.377], ["M6", 172.188, 7.377], ["M6", 177.588, 7.377],
  ["M6", 4.788, 12.777], ["M6", 10.188, 12.777], ["M6", 15.588, 12.777], ["M6", 20.988, 12.777], ["M6", 26.388, 12.777], ["M6", 31.788, 12.777], ["M6", 37.188, 12.777], ["M6", 42.588, 12.777], ["M6", 47.988, 12.777], ["M6", 53.388, 12.777], ["M6", 58.788, 12.777], ["M6", 64.188, 12.777], ["M6", 69.588, 12.777], ["M6", 74.988, 12.777], ["M6", 80.388, 12.777], ["M6", 85.788, 12.777], ["M6", 91.188, 12.777], ["M6", 96.588, 12.777], ["M6", 101.988, 12.777], ["M6", 107.388, 12.777], ["M6", 112.788, 12.777], ["M6", 118.188, 12.777], ["M6", 123.588, 12.777], ["M6", 128.988, 12.777], ["M6", 134.388, 12.777], ["M6", 139.788, 12.777], ["M6", 145.188, 12.777], ["M6", 150.588, 12.777], ["M6", 155.988, 12.777], ["M6", 161.388, 12.777], ["M6", 166.788, 12.777], ["M6", 172.188, 12.777], ["M6", 177.588, 12.777],
  ["M6", 4.788, 18.177], ["M6", 10.188, 18.177], ["M6", 15.588, 18.177], ["M6", 20.988, 18.177], ["M6", 26.388, 18.177], ["M6", 31.788, 18.177], ["M6", 37.188, 18.177], ["M6", 42.588, 18.177], ["M6", 47.988, 18.177], ["M6", 53.388, 18.177], ["M6", 58.788, 18.177], ["M6", 64.188, 18.177], ["M6", 69.588, 18.177], ["M6", 74.988, 18.177], ["M6", 80.388, 18.177], ["M6", 85.788, 18.177], ["M6", 91.188, 18.177], ["M6", 96.588, 18.177], ["M6", 101.988, 18.177], ["M6", 107.388, 18.177], ["M6", 112.788, 18.177], ["M6", 118.188, 18.177], ["M6", 123.588, 18.177], ["M6", 128.988, 18.177], ["M6", 134.388, 18.177], ["M6", 139.788, 18.177], ["M6", 145.188, 18.177], ["M6", 150.588, 18.177], ["M6", 155.988, 18.177], ["M6", 161.388, 18.177], ["M6", 166.788, 18.177], ["M6", 172.188, 18.177], ["M6", 177.588, 18.177],
  ["M6", 4.788, 23.577], ["M6", 10.188, 23.577], ["M6", 15.588, 23.577], ["M6", 20.988, 23.577], ["M6", 26.388, 23.577], ["M6", 31.788, 23.577], ["M6", 37.188, 23.577], ["M6", 42.588, 23.577], ["M6", 47.988, 23.577], ["M6", 53.388, 23.577], ["M6", 58.788, 23.577], ["M6", 64.188, 23.577], ["M6", 69.588, 23.577], ["M6", 74.988, 23.577], ["M6", 80.388, 23.577], ["M6", 85.788, 23.577], ["M6", 91.188, 23.577], ["M6", 96.588, 23.577], ["M6", 101.988, 23.577], ["M6", 107.388, 23.577], ["M6", 112.788, 23.577], ["M6", 118.188, 23.577], ["M6", 123.588, 23.577], ["M6", 128.988, 23.577], ["M6", 134.388, 23.577], ["M6", 139.788, 23.577], ["M6", 145.188, 23.577], ["M6", 150.588, 23.577], ["M6", 155.988, 23.577], ["M6", 161.388, 23.577], ["M6", 166.788, 23.577], ["M6", 172.188, 23.577], ["M6", 177.588, 23.577],
  ["M6", 4.788, 28.977], ["M6", 10.188, 28.977], ["M6", 15.588, 28.977], ["M6", 20.988, 28.977], ["M6", 26.388, 28.977], ["M6", 31.788, 28.977], ["M6", 37.188, 28.977], ["M6", 42.588, 28.977], ["M6", 47.988, 28.977], ["M6", 53.388, 28.977], ["M6", 58.788, 28.977], ["M6", 64.188, 28.977], ["M6", 69.588, 28.977], ["M6", 74.988, 28.977], ["M6", 80.388, 28.977], ["M6", 85.788, 28.977], ["M6", 91.188, 28.977], ["M6", 96.588, 28.977], ["M6", 101.988, 28.977], ["M6", 107.388, 28.977], ["M6", 112.788, 28.977], ["M6", 118.188, 28.977], ["M6", 123.588, 28.977], ["M6", 128.988, 28.977], ["M6", 134.388, 28.977], ["M6", 139.788, 28.977], ["M6", 145.188, 28.977], ["M6", 150.588, 28.977], ["M6", 155.988, 28.977], ["M6", 161.388, 28.977], ["M6", 166.788, 28.977], ["M6", 172.188, 28.977], ["M6", 177.588, 28.977],
  ["M6", 4.788, 34.377], ["M6", 10.188, 34.377], ["M6", 15.588, 34.377], ["M6", 20.988, 34.377], ["M6", 26.388, 34.377], ["M6", 31.788, 34.377], ["M6", 37.188, 34.377], ["M6", 42.588, 34.377], ["M6", 47.988, 34.377], ["M6", 53.388, 34.377], ["M6", 58.788, 34.377], ["M6", 64.188, 34.377], ["M6", 69.588, 34.377], ["M6", 74.988, 34.377], ["M6", 80.388, 34.377], ["M6", 85.788, 34.377], ["M6", 91.188, 34.377], ["M6", 96.588, 34.377], ["M6", 101.988, 34.377], ["M6", 107.388, 34.377], ["M6", 112.788, 34.377], ["M6", 118.188, 34.377], ["M6", 123.588, 34.377], ["M6", 128.988, 34.377], ["M6", 134.388, 34.377], ["M6", 139.788, 34.377], ["M6", 145.188, 34.377], ["M6", 150.588, 34.377], ["M6", 155.988, 34.377], ["M6", 161.388, 34.377], ["M6", 166.788, 34.377], ["M6", 172.188, 34.377], ["M6", 177.588, 34.377],
  ["M6", 4.788, 39.777], ["M6", 10.188, 39.777], ["M6", 15.588, 39.777], ["M6", 20.988, 39.777], ["M6", 26.388, 39.777], ["M6", 31.788, 39.777], ["M6", 37.188, 39.777], ["M6", 42.588, 39.777], ["M6", 47.988, 39.777], ["M6", 53.388, 39.777], ["M6", 58.788, 39.777], ["M6", 64.188, 39.777], ["M6", 69.588, 39.777], ["M6", 74.988, 39.777], ["M6", 80.388, 39.777], ["M6", 85.788, 39.777], ["M6", 91.188, 39.777], ["M6", 96.588, 39.777], ["M6", 101.988, 39.777], ["M6", 107.388, 39.777], ["M6", 112.788, 39.777], ["M6", 118.188, 39.777], ["M6", 123.588, 39.777], ["M6", 128.988, 39.777], ["M6", 134.388, 39.777], ["M6", 139.788, 39.777], ["M6", 145.188, 39.777], ["M6", 150.588, 39.777], ["M6", 155.988, 39.777], ["M6", 161.388, 39.777], ["M6", 166.788, 39.777], ["M6", 172.188, 39.777], ["M6", 177.588, 39.777],
  ["M6", 4.788, 45.177], ["M6", 10.188, 45.177], ["M6", 15.588, 45.177], ["M6", 20.988, 45.177], ["M6", 26.388, 45.177], ["M6", 31.788, 45.177], ["M6", 37.188, 45.177], ["M6", 42.588, 45.177], ["M6", 47.988, 45.177], ["M6", 53.388, 45.177], ["M6", 58.788, 45.177], ["M6", 64.188, 45.177], ["M6", 69.588, 45.177], ["M6", 74.988, 45.177], ["M6", 80.388, 45.177], ["M6", 85.788, 45.177], ["M6", 91.188, 45.177], ["M6", 96.588, 45.177], ["M6", 101.988, 45.177], ["M6", 107.388, 45.177], ["M6", 112.788, 45.177], ["M6", 118.188, 45.177], ["M6", 123.588, 45.177], ["M6", 128.988, 45.177], ["M6", 134.388, 45.177], ["M6", 139.788, 45.177], ["M6", 145.188, 45.177], ["M6", 150.588, 45.177], ["M6", 155.988, 45.177], ["M6", 161.388, 45.177], ["M6", 166.788, 45.177], ["M6", 172.188, 45.177], ["M6", 177.588, 45.177],
]
sources.VSS = [
  ["M6", 3.700, 1.593], ["M6", 9.100, 1.593], ["M6", 14.500, 1.593], ["M6", 19.900, 1.593], ["M6", 25.300, 1.593], ["M6", 30.700, 1.593], ["M6", 36.100, 1.593], ["M6", 41.500, 1.593], ["M6", 46.900, 1.593], ["M6", 52.300, 1.593], ["M6", 57.700, 1.593], ["M6", 63.100, 1.593], ["M6", 68.500, 1.593], ["M6", 73.900, 1.593], ["M6", 79.300, 1.593], ["M6", 84.700, 1.593], ["M6", 90.100, 1.593], ["M6", 95.500, 1.593], ["M6", 100.900, 1.593], ["M6", 106.300, 1.593], ["M6", 111.700, 1.593], ["M6", 117.100, 1.593], ["M6", 122.500, 1.593], ["M6", 127.900, 1.593], ["M6", 133.300, 1.593], ["M6", 138.700, 1.593], ["M6", 144.100, 1.593], ["M6", 149.500, 1.593], ["M6", 154.900, 1.593], ["M6", 160.300, 1.593], ["M6", 165.700, 1.593], ["M6", 171.100, 1.593], ["M6", 176.500, 1.593],
  ["M6", 3.700, 6.993], ["M6", 9.100, 6.993], ["M6", 14.500, 6.993], ["M6", 19.900, 6.993], ["M6", 25.300, 6.993], ["M6", 30.700, 6.993], ["M6", 36.100, 6.993], ["M6", 41.500, 6.993], ["M6", 46.900, 6.993], ["M6", 52.300, 6.993], ["M6", 57.700, 6.993], ["M6", 63.100, 6.993], ["M6", 68.500, 6.993], ["M6", 73.900, 6.993], ["M6", 79.300, 6.993], ["M6", 84.700, 6.993], ["M6", 90.100, 6.993], ["M6", 95.500, 6.993], ["M6", 100.900, 6.993], ["M6", 106.300, 6.993], ["M6", 111.700, 6.993], ["M6", 117.100, 6.993], ["M6", 122.500, 6.993], ["M6", 127.900, 6.993], ["M6", 133.300, 6.993], ["M6", 138.700, 6.993], ["M6", 144.100, 6.993], ["M6", 149.500, 6.993], ["M6", 154.900, 6.993], ["M6", 160.300, 6.993], ["M6", 165.700, 6.993], ["M6", 171.100, 6.993], ["M6", 176.500, 6.993],
  ["M6", 3.700, 12.393], ["M6", 9.100, 12.393], ["M6", 14.500, 12.393], ["M6", 19.900, 12.393], ["M6", 25.300, 12.393], ["M6", 30.700, 12.393], ["M6", 36.100, 12.393], ["M6", 41.500, 12.393], ["M6", 46.900, 12.393], ["M6", 52.300, 12.393], ["M6", 57.700, 12.393], ["M6", 63.100, 12.393], ["M6", 68.500, 12.393], ["M6", 73.900, 12.393], ["M6", 79.300, 12.393], ["M6", 84.700, 12.393], ["M6", 90.100, 12.393], ["M6", 95.500, 12.393], ["M6", 100.900, 12.393], ["M6", 106.300, 12.393], ["M6", 111.700, 12.393], ["M6", 117.100, 12.393], ["M6", 122.500, 12.393], ["M6", 127.900, 12.393], ["M6", 133.300, 12.393], ["M6", 138.700, 12.393], ["M6", 144.100, 12.393], ["M6", 149.500, 12.393], ["M6", 154.900, 12.393], ["M6", 160.300, 12.393], ["M6", 165.700, 12.393], ["M6", 171.100, 12.393], ["M6", 176.500, 12.393],
  ["M6", 3.700, 17.793], ["M6", 9.100, 17.793], ["M6", 14.500, 17.793], ["M6", 19.900, 17.793], ["M6", 25.300, 17.793], ["M6", 30.700, 17.793], ["M6", 36.100, 17.793], ["M6", 41.500, 17.793], ["M6", 46.900, 17.793], ["M6", 52.300, 17.793], ["M6", 57.700, 17.793], ["M6", 63.100, 17.793], ["M6", 68.500, 17.793], ["M6", 73.900, 17.793], ["M6", 79.300, 17.793], ["M6", 84.700, 17.793], ["M6", 90.100, 17.793], ["M6", 95.500, 17.793], ["M6", 100.900, 17.793], ["M6", 106.300, 17.793], ["M6", 111.700, 17.793], ["M6", 117.100, 17.793], ["M6", 122.500, 17.793], ["M6", 127.900, 17.793], ["M6", 133.300, 17.793], ["M6", 138.700, 17.793], ["M6", 144.100, 17.793], ["M6", 149.500, 17.793], ["M6", 154.900, 17.793], ["M6", 160.300, 17.793], ["M6", 165.700, 17.793], ["M6", 171.100, 17.793], ["M6", 176.500, 17.793],
  ["M6", 3.700, 23.193], ["M6", 9.100, 23.193], ["M6", 14.500, 23.193], ["M6", 19.900, 23.193], ["M6", 25.300, 23.193], ["M6", 30.700, 23.193], ["M6", 36.100, 23.193], ["M6", 41.500, 23.193], ["M6", 46.900, 23.193], ["M6", 52.300, 23.193], ["M6", 57.700, 23.193], ["M6", 63.100, 23.193], ["M6", 68.500, 23.193], ["M6", 73.900, 23.193], ["M6", 79.300, 23.193], ["M6", 84.700, 23.193], ["M6", 90.100, 23.193], ["M6", 95.500, 23.193], ["M6", 100.900, 23.193], ["M6", 106.300, 23.193], ["M6", 111.700, 23.193], ["M6", 117.100, 23.193], ["M6", 122.500, 23.193], ["M6", 127.900, 23.193], ["M6", 133.300, 23.193], ["M6", 138.700, 23.193], ["M6", 144.100, 23.193], ["M6", 149.500, 23.193], ["M6", 154.900, 23.193], ["M6", 160.300, 23.193], ["M6", 165.700, 23.193], ["M6", 171.100, 23.193], ["M6", 176.500, 23.193],
  ["M6", 3.700, 28.593], ["M6", 9.100, 28.593], ["M6", 14.500, 28.593], ["M6", 19.900, 28.593], ["M6", 25.300, 28.593], ["M6", 30.700, 28.593], ["M6", 36.100, 28.593], ["M6", 41.500, 28.593], ["M6", 46.900, 28.593], ["M6", 52.300, 28.593], ["M6", 57.700, 28.593], ["M6", 63.100, 28.593], ["M6", 68.500, 28.593], ["M6", 73.900, 28.593], ["M6", 79.300, 28.593], ["M6", 84.700, 28.593], ["M6", 90.100, 28.593], ["M6", 95.500, 28.593], ["M6", 100.900, 28.593], ["M6", 106.300, 28.593], ["M6", 111.700, 28.593], ["M6", 117.100, 28.593], ["M6", 122.500, 28.593], ["M6", 127.900, 28.593], ["M6", 133.300, 28.593], ["M6", 138.700, 28.593], ["M6", 144.100, 28.593], ["M6", 149.500, 28.593], ["M6", 154.900, 28.593], ["M6", 160.300, 28.593], ["M6", 165.700, 28.593], ["M6", 171.100, 28.593], ["M6", 176.500, 28.593],
  ["M6", 3.700, 33.993], ["M6", 9.100, 33.993], ["M6", 14.500, 33.993], ["M6", 19.900, 33.993], ["M6", 25.300, 33.993], ["M6", 30.700, 33.993], ["M6", 36.100, 33.993], ["M6", 41.500, 33.993], ["M6", 46.900, 33.993], ["M6", 52.300, 33.993], ["M6", 57.700, 33.993], ["M6", 63.100, 33.993], ["M6", 68.500, 33.993], ["M6", 73.900, 33.993], ["M6", 79.300, 33.993], ["M6", 84.700, 33.993], ["M6", 90.100, 33.993], ["M6", 95.500, 33.993], ["M6", 100.900, 33.993], ["M6", 106.300, 33.993], ["M6", 111.700, 33.993], ["M6", 117.100, 33.993], ["M6", 122.500, 33.993], ["M6", 127.900, 33.993], ["M6", 133.300, 33.993], ["M6", 138.700, 33.993], ["M6", 144.100, 33.993], ["M6", 149.500, 33.993], ["M6", 154.900, 33.993], ["M6", 160.300, 33.993], ["M6", 165.700, 33.993], ["M6", 171.100, 33.993], ["M6", 176.500, 33.993],
  ["M6", 3.700, 39.393], ["M6", 9.100, 39.393], ["M6", 14.500, 39.393], ["M6", 19.900, 39.393], ["M6", 25.300, 39.393], ["M6", 30.700, 39.393], ["M6", 36.100, 39.393], ["M6", 41.500, 39.393], ["M6", 46.900, 39.393], ["M6", 52.300, 39.393], ["M6", 57.700, 39.393], ["M6", 63.100, 39.393], ["M6", 68.500, 39.393], ["M6", 73.900, 39.393], ["M6", 79.300, 39.393], ["M6", 84.700, 39.393], ["M6", 90.100, 39.393], ["M6", 95.500, 39.393], ["M6", 100.900, 39.393], ["M6", 106.300, 39.393], ["M6", 111.700, 39.393], ["M6", 117.100, 39.393], ["M6", 122.500, 39.393], ["M6", 127.900, 39.393], ["M6", 133.300, 39.393], ["M6", 138.700, 39.393], ["M6", 144.100, 39.393], ["M6", 149.500, 39.393], ["M6", 154.900, 39.393], ["M6", 160.300, 39.393], ["M6", 165.700, 39.393], ["M6", 171.100, 39.393], ["M6", 176.500, 39.393],
  ["M6", 3.700, 44.793], ["M6", 9.100, 44.793], ["M6", 14.500, 44.793], ["M6", 19.900, 44.793], ["M6", 25.300, 44.793], ["M6", 30.700, 44.793], ["M6", 36.100, 44.793], ["M6", 41.500, 44.793], ["M6", 46.900, 44.793], ["M6", 52.300, 44.793], ["M6", 57.700, 44.793], ["M6", 63.100, 44.793], ["M6", 68.500, 44.793], ["M6", 73.900, 44.793], ["M6", 79.300, 44.793], ["M6", 84.700, 44.793], ["M6", 90.100, 44.793], ["M6", 95.500, 44.793], ["M6", 100.900, 44.793], ["M6", 106.300, 44.793], ["M6", 111.700, 44.793], ["M6", 117.100, 44.793], ["M6", 122.500, 44.793], ["M6", 127.900, 44.793], ["M6", 133.300, 44.793], ["M6", 138.700, 44.793], ["M6", 144.100, 44.793], ["M6", 149.500, 44.793], ["M6", 154.900, 44.793], ["M6", 160.300, 44.793], ["M6", 165.700, 44.793], ["M6", 171.100, 44.793], ["M6", 176.500, 44.793],
]
