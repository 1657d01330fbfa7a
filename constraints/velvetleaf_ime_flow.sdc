# Layout variant of the functional constraints with scan_en left free, so that the shift
# paths between scan flops get hold repair.
set scan_en_free 1
source [file join [file dirname [info script]] velvetleaf_ime_func.sdc]

# Setup from scan_en is judged in shift mode at 10 ns, and the functional mode holds scan_en at 0.
# Timed here at the functional clock, these paths were the worst setup ends of the layout and
# repair resized and buffered the design for them, so only their hold is kept.
set_false_path -setup -from [get_ports scan_en]
