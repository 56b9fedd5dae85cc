include = "signoff/shaper.limits.toml"
design = "design.json"

[files]
synth = "build/synth/results/sky130hd/shaper/base/1_2_yosys.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shaper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shaper_shift.sdc"]

# MACROS
# The LEF copies add antenna gate areas to the input pins, which the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, where its tables end, and no cell drives that fast; the SDC holds them to 0.5 ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.request", "u_reg_crossing.acknowledge", "u_regs.core_irq"]
reason = "request and acknowledge levels of the register port handshake, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.mgmt_write", "u_reg_crossing.mgmt_addr", "u_reg_crossing.mgmt_wdata", "u_reg_crossing.response"]
reason = "command and read data held stable from before the request or acknowledge rises until after it falls, and loaded only once its synchronized level is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the base revision stores write data above bit 21"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted during placement, and the scan outputs are tied low in the RTL until then"

[power]
workload = "test=workload"
# The met5 straps' ends on the west and east die edges, where the chip's straps continue them.
# Printed by scripts/power_sources.tcl from the grid stage's database.
sources.VDD = [
  ["met5", 1.00, 20.00],
  ["met5", 1.00, 80.00],
  ["met5", 1.00, 140.00],
  ["met5", 1.00, 200.00],
  ["met5", 1.00, 260.00],
  ["met5", 1.00, 320.00],
  ["met5", 1.00, 380.00],
  ["met5", 1.00, 440.00],
  ["met5", 1.00, 500.00],
  ["met5", 1.00, 560.00],
  ["met5", 1.00, 620.00],
  ["met5", 1.00, 680.00],
  ["met5", 1.00, 740.00],
  ["met5", 1.00, 800.00],
  ["met5", 1.00, 860.00],
  ["met5", 1.00, 920.00],
  ["met5", 1.00, 980.00],
  ["met5", 1.00, 1040.00],
  ["met5", 1.00, 1100.00],
  ["met5", 3960.98, 20.00],
  ["met5", 3960.98, 80.00],
  ["met5", 3960.98, 140.00],
  ["met5", 3960.98, 200.00],
  ["met5", 3960.98, 260.00],
  ["met5", 3960.98, 320.00],
  ["met5", 3960.98, 380.00],
  ["met5", 3960.98, 440.00],
  ["met5", 3960.98, 500.00],
  ["met5", 3960.98, 560.00],
  ["met5", 3960.98, 620.00],
  ["met5", 3960.98, 680.00],
  ["met5", 3960.98, 740.00],
  ["met5", 3960.98, 800.00],
  ["met5", 3960.98, 860.00],
  ["met5", 3960.98, 920.00],
  ["met5", 3960.98, 980.00],
  ["met5", 3960.98, 1040.00],
  ["met5", 3960.98, 1100.00],
]
sources.VSS = [
  ["met5", 1.00, 14.00],
  ["met5", 1.00, 74.00],
  ["met5", 1.00, 134.00],
  ["met5", 1.00, 194.00],
  ["met5", 1.00, 254.00],
  ["met5", 1.00, 314.00],
  ["met5", 1.00, 374.00],
  ["met5", 1.00, 434.00],
  ["met5", 1.00, 494.00],
  ["met5", 1.00, 554.00],
  ["met5", 1.00, 614.00],
  ["met5", 1.00, 674.00],
  ["met5", 1.00, 734.00],
  ["met5", 1.00, 794.00],
  ["met5", 1.00, 854.00],
  ["met5", 1.00, 914.00],
  ["met5", 1.00, 974.00],
  ["met5", 1.00, 1034.00],
  ["met5", 1.00, 1094.00],
  ["met5", 3960.98, 14.00],
  ["met5", 3960.98, 74.00],
  ["met5", 3960.98, 134.00],
  ["met5", 3960.98, 194.00],
  ["met5", 3960.98, 254.00],
  ["met5", 3960.98, 314.00],
  ["met5", 3960.98, 374.00],
  ["met5", 3960.98, 434.00],
  ["met5", 3960.98, 494.00],
  ["met5", 3960.98, 554.00],
  ["met5", 3960.98, 614.00],
  ["met5", 3960.98, 674.00],
  ["met5", 3960.98, 734.00],
  ["met5", 3960.98, 794.00],
  ["met5", 3960.98, 854.00],
  ["met5", 3960.98, 914.00],
  ["met5", 3960.98, 974.00],
  ["met5", 3960.98, 1034.00],
  ["met5", 3960.98, 1094.00],
]
