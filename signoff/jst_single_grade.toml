include = "signoff/jst_single.limits.toml"
name = "jst_single_grade-$speed"
design = "grade/jst_single_$speed.json"

# SPEED GRADE
# Release 1.3 with the core clock at 1100 or 1200 MHz, the lanes at a quarter
# of it and the ring clock at 100 MHz, for the design and bench checks:
# signoff run signoff/jst_single_grade.toml -D speed=1200 --only design,bench
# The design file names release 1.3's patched sources (make
# build/eco/single/design.json).
[vars]
speed = "1100"

# BENCH
# The twelfth run of release 1.0 runs as a bench of its own, as in release
# 1.3's configuration.
[[extra_bench]]
top = "jst_tb"
files = ["build/eco/single/src/tb/jst_ref_pkg.sv", "build/eco/single/src/tb/jst_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation +seed=11"]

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
