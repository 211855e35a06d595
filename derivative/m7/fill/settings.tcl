# ----------------------------------------------------------------------------
# settings.tcl - layout settings of the filled derivative, release 3.1
# ----------------------------------------------------------------------------

# The derivative's own settings (macro, libraries, outline), then release
# 2.1's fill settings and rules, which the derivative's layers take as they
# stand (Sesia-VEC implementation specification, section 17.6)
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. .. .. respin fill settings.tcl]
