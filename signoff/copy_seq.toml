# ==============================================================================
# copy_seq.toml
# Sign-off configuration of the copy sequencer
# ==============================================================================

include  = "signoff/copy_seq.limits.toml"
design   = "design.json"
patience = 8

# A run may be pointed at a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/flow/final"
netlist = "build/flow/synth"

[files]
synth = "$netlist/copy_seq.v"
def   = "$layout/copy_seq.def"
gds   = "$layout/copy_seq.gds"

# ------------------------------------------------------------------------------
# Macros, with behavioural models that carry the LEF pins
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# scan_en and scan_mode are held at 0 by case analysis in func, so the scan
# ports carry no functional data there; the entry only asks that the SDC give
# them a delay.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# ------------------------------------------------------------------------------
# Scan, added in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_cmd_fifo.read_ack", "u_host_if.u_cmd_fifo.read_gray", "u_host_if.u_cmd_fifo.read_need",
          "u_host_if.u_cmd_fifo.write_gray", "u_host_if.u_cmd_fifo.write_request",
          "u_host_if.u_ntf_fifo.read_ack", "u_host_if.u_ntf_fifo.read_gray", "u_host_if.u_ntf_fifo.read_need",
          "u_host_if.u_ntf_fifo.write_gray", "u_host_if.u_ntf_fifo.write_request"]
reason = "Gray pointers and the flush handshake flags of both crossing FIFOs"

[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_cmd_fifo.storage", "u_host_if.u_ntf_fifo.storage"]
to     = ["u_host_if.u_cmd_fifo.read_data", "u_host_if.u_ntf_fifo.read_data"]
reason = "FIFO words are read only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_fe_n"]
to     = ["u_sync_core_to_fe.stage_first", "u_sync_fe_to_core.stage_first"]
modes  = ["func"]
reason = "each domain sees the other domain's reset through a two-flop synchroniser on both edges"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n"]
to     = ["u_rst_core.stage_first", "u_rst_core.stage_second", "u_rst_fe.stage_first", "u_rst_fe.stage_second"]
modes  = ["func"]
reason = "reset synchronisers: asynchronous assertion, release after two flops"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fe_n"]
modes  = ["func"]
reason = "through the reset synchroniser's clear: port flops are cleared at once, and each unit's reset register samples a reset that asserts between edges but is released on an edge, so it is low one cycle late at worst"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arburst", "m_axi_awlen", "m_axi_awburst", "m_axi_wlast",
          "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
          "mmu_flt_data[53]", "mmu_flt_data[54]", "mmu_flt_data[55]", "mmu_flt_data[56]", "mmu_flt_data[57]",
            "mmu_flt_data[58]", "mmu_flt_data[59]", "mmu_flt_data[60]", "mmu_flt_data[61]",
            "mmu_flt_data[62]", "mmu_flt_data[63]"]
reason = "single-beat INCR bursts, addresses aligned to 8 bytes at least (semaphores) or to the 64-byte line (data), and the fault record's reserved bits, as the interface datasheet gives them"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]",
            "cmd_data[63]",
          "mmu_rpl_data[1]", "mmu_rpl_data[2]", "mmu_rpl_data[3]", "mmu_rpl_data[4]", "mmu_rpl_data[5]",
            "mmu_rpl_data[6]", "mmu_rpl_data[7]", "mmu_rpl_data[16]", "mmu_rpl_data[17]",
            "mmu_rpl_data[18]", "mmu_rpl_data[19]", "mmu_rpl_data[20]", "mmu_rpl_data[21]",
            "mmu_rpl_data[22]", "mmu_rpl_data[23]", "mmu_rpl_data[24]", "mmu_rpl_data[25]",
            "mmu_rpl_data[26]", "mmu_rpl_data[27]", "mmu_rpl_data[28]", "mmu_rpl_data[29]",
            "mmu_rpl_data[30]", "mmu_rpl_data[31]", "mmu_rpl_data[32]", "mmu_rpl_data[33]",
            "mmu_rpl_data[34]", "mmu_rpl_data[35]", "mmu_rpl_data[36]", "mmu_rpl_data[37]",
            "mmu_rpl_data[38]", "mmu_rpl_data[39]", "mmu_rpl_data[40]", "mmu_rpl_data[41]",
            "mmu_rpl_data[42]", "mmu_rpl_data[43]", "mmu_rpl_data[44]", "mmu_rpl_data[45]",
            "mmu_rpl_data[46]", "mmu_rpl_data[47]", "mmu_rpl_data[48]", "mmu_rpl_data[49]",
            "mmu_rpl_data[50]", "mmu_rpl_data[51]", "mmu_rpl_data[52]", "mmu_rpl_data[53]",
            "mmu_rpl_data[54]", "mmu_rpl_data[55]", "mmu_rpl_data[56]", "mmu_rpl_data[57]",
            "mmu_rpl_data[58]", "mmu_rpl_data[59]", "mmu_rpl_data[60]", "mmu_rpl_data[61]",
            "mmu_rpl_data[62]", "mmu_rpl_data[63]"]
reason = "reserved bits of the command link and of the replay command, which the interface datasheet says are ignored"
