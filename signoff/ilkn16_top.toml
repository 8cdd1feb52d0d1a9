# -----------------------------------------------------------------------------
# ilkn16_top.toml : controller top-level sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/ilkn16_top.limits.toml"
design  = "designs/ilkn16_top.json"

# The quad's timing views; an early run before all three exist may point the
# missing ones at the slow view (-D quad_typical=...)
[vars]
quad_slow    = "build/ilkn16_quad/ilkn16_quad_slow.lib"
quad_typical = "build/ilkn16_quad/ilkn16_quad_typical.lib"
quad_fast    = "build/ilkn16_quad/ilkn16_quad_fast.lib"

[files]
synth = "build/ilkn16_top/synth/ilkn16_top.v"
def   = "build/ilkn16_top/final.def"
gds   = "build/ilkn16_top/final.gds"

# -----------------------------------------------------------------------------
# Lane ahead and short group runs
# -----------------------------------------------------------------------------
# The top testbench holds the most runs a bench may have, so the runs that
# check LANE_AHEAD and rows of 13 to 15 lanes stand as a bench of their own
# on the same top

[[extra_bench]]
top      = "ilkn_tb"
files    = ["model/ilkn_ref_pkg.sv",
            "tb/ahb_master.sv",
            "tb/gearbox.sv",
            "tb/lane_monitor.sv",
            "tb/rx_scoreboard.sv",
            "tb/tx_stream_checker.sv",
            "tb/user_tx_driver.sv",
            "tb/ilkn_tb.sv"]
plusargs = ["+test=lane_ahead", "+test=short_groups", "+test=channel_room"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ilkn16_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilkn16_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Test port and shift budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]   # south edge
modes      = ["func"]
input_pct  = [0, 20]                         # of the chain's own clock
output_pct = [0, 20]

[[timing.port]]
name      = ["ln_*", "us_*", "ahb_*", "scan_in*", "scan_out*", "scan_en", "test_mode", "core_rst_n", "hresetn"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]                       # 20% of the shift period
output_ns = [0.0, 1.0]

# -----------------------------------------------------------------------------
# Macros and the hardened quad
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "ilkn16_quad"
lef  = "build/ilkn16_quad/ilkn16_quad.lef"
gds  = "build/ilkn16_quad/final.gds"
lib  = { slow = "$quad_slow", typical = "$quad_typical", fast = "$quad_fast" }

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are whole words, so the byte offset within a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike and IDLE and BUSY alike do not, so only bit 1 matters"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
          "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "the widest writable fields are the 16-lane masks, bits 15:0, and bits that no register lists ignore writes"

# -----------------------------------------------------------------------------
# Scan, added by the layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out to 0"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "hresetn"]
reason = "test_mode routes the raw reset ports past reset_sync to every flop, so the tester controls reset during shift"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.held*"]
reason = "hresetn clears the two flops that keep a start taken in the edges while reset_sync still holds the slave, so that their power-up state never reaches ahb_hreadyout; hresetn is released on an hclk edge, and the SDC bounds its wire to them to one hclk period like its wire to reset_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
reason = "asserted asynchronously and released through reset_sync in their own domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.reg_req", "u_csr.reg_ack", "u_core_reset.stable"]
reason = "access request and acknowledge, and the synchronized core reset seen from hclk, each pass one sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_write", "u_ahb_slave.reg_wdata", "u_csr.reg_rdata",
          "u_csr.reg_error"]
reason = "address, data and the error bit stand still from the toggle that issues or answers a request until the other side has seen it through its synchronizer; only a reset of both domains turns reg_write to a read while a request may be in flight, and the core uses the flag it took no earlier than four core_clk edges later"
