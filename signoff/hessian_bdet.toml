# ============================================================================
# hessian_bdet.toml
# Sign-off configuration of the block
# ============================================================================

include = "signoff/hessian_bdet.limits.toml"
design  = "design.json"

# Layout results, from the flow's folder (-D flow=FOLDER for another) -------
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hessian_bdet.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# Modes ------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories -------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan, added by the layout flow ---------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Inputs that the register map leaves unread ---------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word transfers are served, so address bits 1:0 are ignored; NONSEQ and SEQ transfers are served alike; no register field uses write data bits 22, 23, 30 and 31"

# Power workload -------------------------------------------------------------
[power]
workload = "test=workload"

# Clock-domain crossings ---------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_input_stage.u_pix_fifo.rd_gray", "u_input_stage.u_pix_fifo.wr_gray",
          "u_input_stage.u_run_fifo.rd_gray", "u_input_stage.u_run_fifo.wr_gray",
          "u_regs.fetch",
          "u_regs.u_config_handshake.ack_q", "u_regs.u_config_handshake.req_q",
          "u_regs.u_status_handshake.ack_q", "u_regs.u_status_handshake.req_q"]
reason = "Gray pointers of the two input FIFOs; request and acknowledge of the configuration and status handshakes and the core's request for a fresh copy"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "pix_rst_n"]
to     = ["u_regs.u_reset_status_sync.sync_stage1"]
reason = "the raw reset levels are synchronized into hclk for the STATUS register"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["pix_rst_n"]
to     = ["u_clock_ctrl.u_pix_rst_core.stage", "u_clock_ctrl.u_pix_rst_pix.stage"]
reason = "the pixel-side reset is asserted asynchronously and released through two flops in each clock it reaches"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_clock_ctrl.u_core_rst_core.stage", "u_clock_ctrl.u_core_rst_pix.stage"]
reason = "the core reset is asserted asynchronously and released through two flops in each clock it reaches"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_input_stage.core_alive", "u_regs.hclk_alive"]
reason = "each side's out-of-reset state enters the other clock only through a two-flop release"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot"]
to     = ["u_regs.status_q"]
reason = "status snapshot, held in core_clk while the handshake's synchronized request and acknowledge move it to hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold"]
to     = ["u_regs.min_area", "u_regs.min_area_staged", "u_regs.ratio", "u_regs.width", "u_regs.width_staged"]
reason = "configuration hold register, stable in hclk from the request until the core's acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_input_stage.u_run_fifo.storage"]
to     = ["u_input_stage.u_masker.word"]
reason = "run FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_input_stage.u_pix_fifo.storage"]
to     = ["u_input_stage.u_masker.in_data"]
reason = "pixel FIFO words, read only behind the synchronized Gray write pointer"

# The kit's extra DRC rules run on one core and take over an hour at this
# size; they are left out of working runs and kept for a release.
[decks]
extra_rules = false
