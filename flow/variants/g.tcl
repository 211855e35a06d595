# g.tcl - the frozen settings, laid out apart from the main build
