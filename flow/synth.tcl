# Yosys synthesis for the LFE5U-85F, run by "make synth" and "make ooc"

set out $::env(STAGE_OUT)
set top $::env(TOP)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

# read
yosys read_slang --best-effort-hierarchy {*}$::env(RTL) -v $cells --top $top
yosys hierarchy -top $top

# map
# Units keep their own hierarchy so that the statistics can be split per unit.
# Every unit registers its ports, so little is lost across the boundaries.
yosys synth_ecp5 -top $top -noflatten -nowidelut

# reports
yosys tee -q -o $out/stat.json stat -json -top $top
yosys tee -q -o $out/check.txt check -assert
yosys write_json $out/$top.json
