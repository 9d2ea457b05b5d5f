# Stage settings for the build stamps

source [file dirname [info script]]/settings.tcl

foreach stage [list platform {*}$argv] {
    foreach key [lsort [array names $stage]] {
        puts "${stage}($key) [set ${stage}($key)]"
    }
}
