include = "signoff/abiu_pca.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/abiu_pca.v"
def = "build/flow/final/abiu_pca.def"
gds = "build/flow/final/abiu_pca.gds"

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
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets; these pins are held to the SDC's 0.75 ns"
