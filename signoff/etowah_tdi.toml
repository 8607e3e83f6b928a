include = "signoff/etowah_tdi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
