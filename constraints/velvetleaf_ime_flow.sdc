# Layout variant of the functional constraints with scan_en left free, so that the shift
# paths between scan flops get hold repair. scan_en is then timed as a core input at the
# functional clock, which is tighter than the shift budget.
set scan_en_free 1
source [file join [file dirname [info script]] velvetleaf_ime_func.sdc]
