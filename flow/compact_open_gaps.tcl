source [file join [file dirname [info script]] compact_final.tcl]

# GAPS
# At 2300 um with the taller west arm, the first level was still crossed over its macros all
# along the west column (about 500 of overflow a 200 um square), while cells filled the gaps
# between the columns. The gaps beside the macro levels hold no rows.
set open_gaps 1
