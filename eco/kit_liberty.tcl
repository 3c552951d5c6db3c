# the late kit's standard-cell Liberty in place of the installed files of the same name; the macros keep theirs
proc kit_files {files kit_dir} {
    set result {}
    foreach file $files {
        set name [file tail $file]
        if {[string match asap7sc7p5t_* $name]} {
            set file $kit_dir/lib/NLDM/$name
            if {![file exists $file]} { error "the late kit has no $file" }
        }
        lappend result $file
    }
    return $result
}
