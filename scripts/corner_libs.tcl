# Reads the kit's cell libraries of one corner, every Vt, and the typical
# views of the macros, which serve every corner.
# Sourced by the project's own timing scripts, which run one corner a session.

proc read_corner_libs {platform corner macros} {
    set tags {slow SS typical TT fast FF}
    if {![dict exists $tags $corner]} {
        error "corner_libs: the corner is slow, typical or fast, not $corner"
    }
    set tag [dict get $tags $corner]
    foreach vt {RVT LVT SLVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
