include = "signoff/abiu_pca.limits.toml"
name = "abiu_pca_gear"
design = "designs/abiu_pca_gear.json"

# the layout's copies of the kit's abstracts, with a gate area on each input pin for antenna repair
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
