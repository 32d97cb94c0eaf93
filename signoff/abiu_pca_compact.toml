include = "signoff/abiu_pca_compact.limits.toml"
name = "abiu_pca_compact"
design = "design.json"

[files]
synth = "build/compact/synth/abiu_pca.v"
def = "build/compact/final/abiu_pca.def"
gds = "build/compact/final/abiu_pca.gds"

# the compact derivative is the base's synthesized netlist laid out again on an outline of at most 80% of the base's
# die: its ports and each edge's pin order are the base's; its scan chains are stitched again by its own placement, so
# its logic is not compared register for register with the base's layout (the Design review, entry 18)
[frozen]
start = "build/flow/final/abiu_pca.def"
keep = ["ports", "pin_order"]

# the derivative's own setup goal at ss in func, over the locked 0
[[goal]]
figure = "setup_slack_ns"
min = 0.5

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

# the committed abstract and timing models, against the ones that make compact-views has just built
[[rebuilt]]
committed = "views/abiu_pca_compact/abiu_pca.lef"
built = "build/compact/views/abiu_pca.lef"

[[rebuilt]]
committed = "views/abiu_pca_compact/abiu_pca_ss_100C_1v60.lib"
built = "build/compact/views/abiu_pca_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/abiu_pca_compact/abiu_pca_tt_025C_1v80.lib"
built = "build/compact/views/abiu_pca_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/abiu_pca_compact/abiu_pca_ff_n40C_1v95.lib"
built = "build/compact/views/abiu_pca_ff_n40C_1v95.lib"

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
