# slow (0.63 V, 100 C) and fast corners in one session, for repair after the
# tree
define_corners SS FF
foreach process {SS FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach library {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $process [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${library}_${flavour}_${process}_nldm_*.lib*]] 0]
        }
    }
}

# The macro has a typical view only, read at both corners. The timer skips a
# library whose name it has already read, so the fast corner gets a copy
# under a name of its own.
read_liberty -corner SS $platform/lib/NLDM/fakeregfile_128x64.lib
set macro_copy $build/fakeregfile_128x64_ff.lib
set source [open $platform/lib/NLDM/fakeregfile_128x64.lib]
set text [read $source]
close $source
set copy [open $macro_copy w]
puts -nonewline $copy [regsub {library\s*\(fakeregfile_128x64\)} $text {library(fakeregfile_128x64_ff)}]
close $copy
read_liberty -corner FF $macro_copy
