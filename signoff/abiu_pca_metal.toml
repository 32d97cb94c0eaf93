include = "signoff/abiu_pca.limits.toml"
name = "abiu_pca_metal"
design = "designs/abiu_pca_metal.json"

[files]
synth = "build/metal/synth/abiu_pca.v"
def = "build/metal/final/abiu_pca.def"
gds = "build/metal/final/abiu_pca.gds"

# a change in metal only on the routed base: spare cells and their tie cells are reconnected and no cell is added,
# removed, moved or resized; the change is routed on met1 to met3, so via3, met4, via4 and met5 keep every shape (li1
# keeps its mask too, as the GDS comparison of make metal-layers shows, but the new met1 contacts on spare pins are
# vias that touch li1)
[frozen]
start = "build/flow/final/abiu_pca.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["via3", "met4", "via4", "met5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/abiu_pca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abiu_pca_shift.sdc"]

# the layout's copies of the kit's abstracts, with a gate area on each input pin for antenna repair
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the committed abstract and timing models, against the ones that make views BUILD=build/metal has just built
[[rebuilt]]
committed = "views/abiu_pca_metal/abiu_pca.lef"
built = "build/metal/views/abiu_pca.lef"

[[rebuilt]]
committed = "views/abiu_pca_metal/abiu_pca_ss_100C_1v60.lib"
built = "build/metal/views/abiu_pca_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/abiu_pca_metal/abiu_pca_tt_025C_1v80.lib"
built = "build/metal/views/abiu_pca_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/abiu_pca_metal/abiu_pca_ff_n40C_1v95.lib"
built = "build/metal/views/abiu_pca_ff_n40C_1v95.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the functional comparison holds the scan enable and test mode low"

# scan ports are idle in operation and budgeted at half the period of their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets; the flow drives every SRAM input to 0.5 ns at most, the library's default limit, over which its setup and hold tables are flat (worst 0.370 ns at ss in r20, make sram-slew), and sign-off holds them to the SDC's 0.75 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.ack_level"]
reason = "the register port's four-phase request and acknowledge levels, each into a two-stage synchronizer of the other clock; the acknowledge synchronizer resets to 1, and the core holds its level high while it finishes an access whose request fell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_write", "u_reg_port.hold_wdata"]
reason = "held from before the request level rises until the acknowledge is seen, and loaded only with the synchronized acknowledge low, which after a register-port reset means the core has finished any access it took; the core loads its copies only while idle with the synchronized request low, so a taken access keeps them to its end"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "held from the acknowledge until the request level falls; reg_rdata loads under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset enters only the core's reset synchronizer, whose last stage also drives s_axis_tready so that ready rises at the edge at which the port registers leave reset, and the core-in-reset flag's release chain on clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "the register-port reset enters only its own reset synchronizer"

