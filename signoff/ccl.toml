include = "signoff/ccl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ccl/results/1_synth.v"
odb = "build/ccl/results/6_final.odb"
gds = "build/ccl/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ccl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccl_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ccl_bist.sdc"]
