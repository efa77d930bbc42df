# Liberty views of one process corner (SS, TT or FF), as sign-off reads them:
# the oldest view of each cell group and Vt, and the SRAMs' typical views.
#
# The clock gate's clock arc holds only while ENA or SE is 0 in the kit's
# Liberty, so with test_mode at 1 OpenSTA passes no rising edge through it and
# leaves the SRAM collars untimed in scan shift. The sequential views are
# therefore read from run-time copies without that condition, written to scratch.
proc ccl_corner_views {library process scratch} {
  file mkdir $scratch
  set views {}
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {L R SL} {
      set view [lindex [lsort [glob $library/asap7sc7p5t_${kind}_${vt}VT_${process}_nldm_2*.lib*]] 0]
      if {$kind eq "SEQ"} {
        set input [open $view]
        set text [read $input]
        close $input
        set view [file join $scratch [file tail $view]]
        set output [open $view w]
        puts -nonewline $output [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $output
      }
      lappend views $view
    }
  }
  lappend views $library/fakeram_256x128.lib $library/fakeregfile_64x64.lib
  return $views
}
