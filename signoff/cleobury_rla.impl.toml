# the implementation's part of the configuration, shared by the sign-off on the kit's Liberty and the
# timing-only run on the platform's older revision
design = "design.json"

# a flat block of about 45,000 cells and 11 macros: every tool gets four times its default time
patience = 4

# the flow's folder and the database judged; the post-route repair reads the parasitics of a timing
# run on its routed database (-D stage=5_3_route)
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# budgets for modes that the specification leaves open: functional ports keep their
# functional budgets in shift, and the idle scan ports get a nominal one in func
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "ramp_marker"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the grid and stitched by location after global placement"

# link fifo, configuration direction
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_fifo_in.wr_gray_q", "u_host.u_fifo_in.rd_gray_q", "u_host.u_fifo_in.wr_bin_q[4]", "u_host.u_fifo_in.rd_bin_q[4]"]
reason = "gray-coded fifo pointers; the top bit of a Gray count equals the binary count's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_fifo_in.g_entry*.word_q"]
reason = "fifo words, read only below the synchronized write pointer"

# link fifo, result direction
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_fifo_out.wr_gray_q", "u_host.u_fifo_out.rd_gray_q", "u_host.u_fifo_out.wr_bin_q[4]", "u_host.u_fifo_out.rd_bin_q[4]"]
reason = "gray-coded fifo pointers; the top bit of a Gray count equals the binary count's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_fifo_out.g_entry*.word_q"]
reason = "fifo words, read only below the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous resets: each clears its own domain at once, reaches the other domain's link flops through the first stage of that domain's link reset synchronizer on its next clock edge, and is released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the resets reach the flops straight from their pins"

[power]
# the grid is fed at its block pins, the five feed points a rail that the floorplan places
workload = "test=workload"

# peak window: from the first selected ramp's residual pass to its spectrum read-out, both
# printed by the workload run (Cleobury-RLA design plan, section Power grid)
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
