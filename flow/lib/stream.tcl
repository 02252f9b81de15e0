set block $::env(BLOCK)
set out $::env(FLOW_OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# KLayout reads the LEFs that a technology file names relative to the DEF's folder, so the file is written for
# the folder that holds the final DEF.
set lefs [concat [list $kit_tech_lef] [kit_cell_lefs $flavours] [kit_macro_lefs $macro_masters]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit_dir/KLayout/asap7.lyt \
    --output $out/6_final.lyt --lef-files {*}$lefs --reference-dir $out >@ stdout 2>@ stderr

# The memories are abstracts without layout, so their cells stay empty in the stream.
set cell_gds [lmap flavour $flavours { string cat $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
exec klayout -zz -rd flow_home=$::env(FLOW_HOME) -rd design_name=$design -rd in_def=$out/6_final.def \
    -rd in_files=[join $cell_gds] -rd out_file=$out/6_final.gds -rd tech_file=$out/6_final.lyt \
    -rd allow_empty=fake(ram|regfile).* -r flow/lib/stream.py >@ stdout 2>@ stderr
