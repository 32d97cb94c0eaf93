include = "signoff/abiu_pca.limits.toml"
name = "abiu_pca_gear"
design = "designs/abiu_pca_gear.json"

[files]
synth = "build/gear/synth/abiu_pca.v"
def = "build/gear/final/abiu_pca.def"
gds = "build/gear/final/abiu_pca.gds"

# the change order freezes the clock tree, macros and pins of the routed base; at most 300 existing instances move
[frozen]
start = "build/flow/final/abiu_pca.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "placement"]
except = [
    "_50038_",
    "rebuffer17118",
    "rebuffer17120",
    "hold33038",
    "rebuffer9044",
    "u_reg_file.gear_length\\[0\\]$_DFFE_PP0P_",
    "u_reg_file.gear_length\\[1\\]$_DFFE_PP0P_",
    "u_reg_file.gear_length\\[2\\]$_DFFE_PP0P_",
    "u_reg_file.gear_length\\[3\\]$_DFFE_PP0P_",
    "u_reg_file.gear_length\\[4\\]$_DFFE_PP0P_",
    "gear_count\\[0\\]$_DFFE_PP0P_",
    "gear_count\\[1\\]$_DFFE_PP0P_",
    "gear_count\\[2\\]$_DFFE_PP0P_",
    "gear_count\\[3\\]$_DFFE_PP0P_",
    "gear_count\\[4\\]$_DFFE_PP0P_",
    "u_loop0.gear_window$_DFF_PP0_",
    "u_loop1.gear_window$_DFF_PP0_",
    "u_loop2.gear_window$_DFF_PP0_",
    "channel3.u_loop3.gear_window$_DFF_PP0_",
]
reason = "the ECO removes the gates and repeaters that its patch leaves without loads (_50038_, rebuffer17118, rebuffer17120) and a hold buffer of a rerouted net (hold33038), and its setup repair resizes rebuffer9044, whose larger cell is placed again; the fourteen new flops (GEAR_LENGTH, the gear counter and each loop's window flag) join existing clock leaves"

[[goal]]
figure = "cells_moved"
max = 300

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

# the committed abstract and timing models, against the ones that make views BUILD=build/gear has just built
[[rebuilt]]
committed = "views/abiu_pca_gear/abiu_pca.lef"
built = "build/gear/views/abiu_pca.lef"

[[rebuilt]]
committed = "views/abiu_pca_gear/abiu_pca_ss_100C_1v60.lib"
built = "build/gear/views/abiu_pca_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/abiu_pca_gear/abiu_pca_tt_025C_1v80.lib"
built = "build/gear/views/abiu_pca_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/abiu_pca_gear/abiu_pca_ff_n40C_1v95.lib"
built = "build/gear/views/abiu_pca_ff_n40C_1v95.lib"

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

