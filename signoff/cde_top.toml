include = "signoff/cde_top.limits.toml"
design = "designs/cde_top.json"

[files]
synth = "build/cde_top/synth.v"
def = "build/cde_top/final.def"
gds = "build/cde_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_top.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "cde_lane"
lef = "build/cde_lane/cde_lane.lef"
gds = "build/cde_lane/final.gds"
lib = { slow = "build/cde_lane/cde_lane_slow.lib", typical = "build/cde_lane/cde_lane_typical.lib", fast = "build/cde_lane/cde_lane_fast.lib" }
report = "build/signoff/cde_lane/report.json"

# the scan chains' budgets in the func mode, and the tester's on the scan clock in the shift mode
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["core_rst_n", "hresetn", "lnk*_rst_n"]
modes = ["shift"]
input_ns = [0.2, 0.5]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "lnk*_data", "lnk*_frame", "scan_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.2, 2.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "outx_*", "outy_*", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken when htrans[1] is 1 (NONSEQ or SEQ alike), and IDLE and BUSY are both ignored, so the low bit is never read"

# handshakes and levels between the AHB and the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_req", "u_ahb_regs.select_req"]
to = ["u_cfg_sync.u_commit_req_sync.stage", "u_cfg_sync.u_select_req_sync.stage"]
reason = "four-phase requests from the AHB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.commit_ack_core", "u_cfg_sync.select_ack_core", "u_cfg_sync.core_ready_core"]
to = ["u_cfg_sync.u_commit_ack_sync.stage", "u_cfg_sync.u_select_ack_sync.stage", "u_cfg_sync.u_core_ready_sync.stage"]
reason = "acknowledges of the two handshakes and the core-ready level, into the AHB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.event_toggle"]
to = ["u_cfg_sync.u_event_sync.stage"]
reason = "event toggles, each changing at most once in four core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*"]
to = ["u_cfg_sync.u_aligned_sync.stage"]
reason = "the lanes' registered aligned levels, into the AHB domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.stage", "u_ahb_regs.commit_word", "u_ahb_regs.commit_table"]
to = ["u_coef_bcast.hold_data", "u_coef_bcast.hold_word", "u_coef_bcast.hold_table"]
reason = "the staged word and its address, frozen by the AHB side from the commit to its acknowledge, taken by commit_take behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.table_select"]
to = ["u_cfg_sync.core_table_select"]
reason = "the table select, held by the AHB side through the select handshake, taken by select_take behind the synchronized request"

# asynchronous resets, released through a synchronizer in each domain; the lanes hold their own
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk*_rst_n"]
to = ["u_lane*"]
reason = "each lane releases the reset through its own cde_reset_sync, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized by cde_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn", "lnk*_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports straight to the registers, so that scan controls them"

# scan is stitched by the layout; in the func mode the enable holds every flop on its functional input
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

# no bump map exists yet: the top is fed on its M9 straps where they cross the M8 straps of the same net,
# every 43.2 um, standing in for the bumps above
[power]
sources.VDD = [
  ["M9", 6.280, 6.280], ["M9", 6.280, 49.480], ["M9", 6.280, 92.680], ["M9", 6.280, 135.880], ["M9", 6.280, 179.080], ["M9", 6.280, 222.280], ["M9", 6.280, 265.480], ["M9", 6.280, 308.680], ["M9", 6.280, 351.880], ["M9", 6.280, 395.080], ["M9", 6.280, 438.280],
  ["M9", 49.480, 6.280], ["M9", 49.480, 49.480], ["M9", 49.480, 92.680], ["M9", 49.480, 135.880], ["M9", 49.480, 179.080], ["M9", 49.480, 222.280], ["M9", 49.480, 265.480], ["M9", 49.480, 308.680], ["M9", 49.480, 351.880], ["M9", 49.480, 395.080], ["M9", 49.480, 438.280],
  ["M9", 92.680, 6.280], ["M9", 92.680, 49.480], ["M9", 92.680, 92.680], ["M9", 92.680, 135.880], ["M9", 92.680, 179.080], ["M9", 92.680, 222.280], ["M9", 92.680, 265.480], ["M9", 92.680, 308.680], ["M9", 92.680, 351.880], ["M9", 92.680, 395.080], ["M9", 92.680, 438.280],
  ["M9", 135.880, 6.280], ["M9", 135.880, 49.480], ["M9", 135.880, 92.680], ["M9", 135.880, 135.880], ["M9", 135.880, 179.080], ["M9", 135.880, 222.280], ["M9", 135.880, 265.480], ["M9", 135.880, 308.680], ["M9", 135.880, 351.880], ["M9", 135.880, 395.080], ["M9", 135.880, 438.280],
  ["M9", 179.080, 6.280], ["M9", 179.080, 49.480], ["M9", 179.080, 92.680], ["M9", 179.080, 135.880], ["M9", 179.080, 179.080], ["M9", 179.080, 222.280], ["M9", 179.080, 265.480], ["M9", 179.080, 308.680], ["M9", 179.080, 351.880], ["M9", 179.080, 395.080], ["M9", 179.080, 438.280],
  ["M9", 222.280, 6.280], ["M9", 222.280, 49.480], ["M9", 222.280, 92.680], ["M9", 222.280, 135.880], ["M9", 222.280, 179.080], ["M9", 222.280, 222.280], ["M9", 222.280, 265.480], ["M9", 222.280, 308.680], ["M9", 222.280, 351.880], ["M9", 222.280, 395.080], ["M9", 222.280, 438.280],
]
sources.VSS = [
  ["M9", 3.080, 3.080], ["M9", 3.080, 46.280], ["M9", 3.080, 89.480], ["M9", 3.080, 132.680], ["M9", 3.080, 175.880], ["M9", 3.080, 219.080], ["M9", 3.080, 262.280], ["M9", 3.080, 305.480], ["M9", 3.080, 348.680], ["M9", 3.080, 391.880], ["M9", 3.080, 435.080],
  ["M9", 46.280, 3.080], ["M9", 46.280, 46.280], ["M9", 46.280, 89.480], ["M9", 46.280, 132.680], ["M9", 46.280, 175.880], ["M9", 46.280, 219.080], ["M9", 46.280, 262.280], ["M9", 46.280, 305.480], ["M9", 46.280, 348.680], ["M9", 46.280, 391.880], ["M9", 46.280, 435.080],
  ["M9", 89.480, 3.080], ["M9", 89.480, 46.280], ["M9", 89.480, 89.480], ["M9", 89.480, 132.680], ["M9", 89.480, 175.880], ["M9", 89.480, 219.080], ["M9", 89.480, 262.280], ["M9", 89.480, 305.480], ["M9", 89.480, 348.680], ["M9", 89.480, 391.880], ["M9", 89.480, 435.080],
  ["M9", 132.680, 3.080], ["M9", 132.680, 46.280], ["M9", 132.680, 89.480], ["M9", 132.680, 132.680], ["M9", 132.680, 175.880], ["M9", 132.680, 219.080], ["M9", 132.680, 262.280], ["M9", 132.680, 305.480], ["M9", 132.680, 348.680], ["M9", 132.680, 391.880], ["M9", 132.680, 435.080],
  ["M9", 175.880, 3.080], ["M9", 175.880, 46.280], ["M9", 175.880, 89.480], ["M9", 175.880, 132.680], ["M9", 175.880, 175.880], ["M9", 175.880, 219.080], ["M9", 175.880, 262.280], ["M9", 175.880, 305.480], ["M9", 175.880, 348.680], ["M9", 175.880, 391.880], ["M9", 175.880, 435.080],
  ["M9", 219.080, 3.080], ["M9", 219.080, 46.280], ["M9", 219.080, 89.480], ["M9", 219.080, 132.680], ["M9", 219.080, 175.880], ["M9", 219.080, 219.080], ["M9", 219.080, 262.280], ["M9", 219.080, 305.480], ["M9", 219.080, 348.680], ["M9", 219.080, 391.880], ["M9", 219.080, 435.080],
]
