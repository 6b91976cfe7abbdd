include = "signoff/situla_rob.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/situla_rob/base/1_2_yosys.v"
odb = "build/flow/results/asap7/situla_rob/base/6_final.odb"
gds = "build/flow/results/asap7/situla_rob/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/situla_rob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/situla_rob_shift.sdc"]

# MACROS
# The kit's model of fakeregfile_64x64 has other ports than its LEF, so our own model stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]
