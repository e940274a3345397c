include = ["signoff/field_mapper_1g2.limits.toml", "signoff/field_mapper_design.toml"]
design = "design_1g2.json"

# The final database and GDS by default; -D final=build/field_mapper_1g2/4_place judges an earlier database
[vars]
final = "build/field_mapper_1g2/7_final"

[files]
synth = "build/field_mapper_1g2/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# 1.2 GHz grade
# The constraints read the period and the port budgets from the limits file that GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/field_mapper_func.sdc"]
vars = { GRADE = "1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/field_mapper_shift.sdc"]
vars = { GRADE = "1g2" }

# The workload run at the grade's period
# The bench takes its clock period from the first +period_ns plusarg, and sign-off appends the base period from the
# design description after this one, so the power of this grade comes from a run at 833 ps.
[power]
workload = "test=workload +period_ns=0.833"
