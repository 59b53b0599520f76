include = "signoff/jst.limits.toml"
name = "jst_grade-$speed"
design = "grade/jst_$speed.json"

# SPEED GRADE
# Release 1.0 with the core clock at 1100 or 1200 MHz, the lanes at a quarter
# of it and the ring clock at 100 MHz, for the design and bench checks:
# signoff run signoff/jst_grade.toml -D speed=1200 --only design,bench
[vars]
speed = "1100"

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
