# -----------------------------------------------------------------------------
# ilkn_top_eco.toml : top-level sign-off of the LANE_AHEAD ECO
# -----------------------------------------------------------------------------

include = "signoff/ilkn_top.limits.toml"
design  = "designs/ilkn_top_eco.json"

# The quad's timing views; an early run before all three exist may point the
# missing ones at the slow view (-D quad_typical=...)
[vars]
quad_slow    = "build/ilkn_quad/ilkn_quad_slow.lib"
quad_typical = "build/ilkn_quad/ilkn_quad_typical.lib"
quad_fast    = "build/ilkn_quad/ilkn_quad_fast.lib"

[files]
synth = "build/ilkn_top_eco/synth/ilkn_top.v"
def   = "build/ilkn_top_eco/final.def"
gds   = "build/ilkn_top_eco/final.gds"

# -----------------------------------------------------------------------------
# Frozen release 1.0
# -----------------------------------------------------------------------------

[frozen]
start  = "build/ilkn_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rx_path.u_align.round_*", "u_rx_path.u_align.lane_ahead*", "u_csr.lane_ahead_hit*",
          "eco_clock_*"]
reason = "the new flip-flops are new sinks of the core clock tree, and the copies of leaf buffers that drive them new cells of it"

[[goal]]
figure = "cells_added"
max    = 800                               # cones, joins, clock copies and repair

[[goal]]
figure = "nets_rerouted"
max    = 4500                              # touched nets and the router's neighbours

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# -----------------------------------------------------------------------------
# Lane ahead run of the patched testbench
# -----------------------------------------------------------------------------
# The top testbench holds the most runs a bench may have, so the run that
# checks LANE_AHEAD stands as a bench of its own on the same top

[[extra_bench]]
top      = "ilkn_tb"
files    = ["model/ilkn_ref_pkg.sv",
            "build/eco/src/tb/ahb_master.sv",
            "build/eco/src/tb/gearbox.sv",
            "build/eco/src/tb/lane_monitor.sv",
            "build/eco/src/tb/rx_scoreboard.sv",
            "build/eco/src/tb/tx_stream_checker.sv",
            "build/eco/src/tb/user_tx_driver.sv",
            "build/eco/src/tb/ilkn_tb.sv"]
plusargs = ["+test=lane_ahead"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ilkn_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilkn_top.shift.sdc"]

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
name = "ilkn_quad"
lef  = "build/ilkn_quad/ilkn_quad.lef"
gds  = "build/ilkn_quad/final.gds"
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
names  = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
          "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
          "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field is MF_LEN, bits 13:0, and bits that no register lists ignore writes"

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
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
reason = "asserted asynchronously and released through reset_sync in their own domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.reg_req", "u_csr.reg_ack", "u_core_reset.stable"]
reason = "access request and acknowledge, and the synchronized core reset seen from hclk, each pass one sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_write", "u_ahb_slave.reg_wdata", "u_csr.reg_rdata"]
reason = "address and data stand still while the synchronized request or acknowledge loads them"
