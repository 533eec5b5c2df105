# Parasitics of one level at each corner

set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules
set design $::env(SPEF_DESIGN)
set out $::env(SPEF_OUT)
file mkdir $out

# Each corner names the model of the extraction rules that it takes. The
# kit's rules hold one model, so every corner takes model 0 and the files
# carry the same values. A rules file with more models stops here until the
# corners are mapped to them.
set models {slow 0 typical 0 fast 0}
set channel [open $rules]
set count [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
if {$count != 1} {
    error "spef: $rules holds $count models, so give each corner its own"
}

read_db $::env(SPEF_DB)

# extract each corner
dict for {corner model} $models {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules
    write_spef $out/$design.$corner.spef
    puts "spef: wrote $out/$design.$corner.spef with model $model"
}
