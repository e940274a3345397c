include = ["signoff/field_mapper.limits.toml", "signoff/field_mapper_design.toml"]
design = "design.json"

# The final database and GDS by default; -D final=build/field_mapper/4_place judges an earlier database
[vars]
final = "build/field_mapper/7_final"

[files]
synth = "build/field_mapper/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Base grade
# The constraints read the period and the port budgets from the limits file that GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/field_mapper_func.sdc"]
vars = { GRADE = "" }

[[mode]]
name = "shift"
sdc = ["constraints/field_mapper_shift.sdc"]
vars = { GRADE = "" }
