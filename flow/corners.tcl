# slow and fast corners with the built tree
# The SDC is read after the parasitics, since its port budgets count from the propagated
# clock arrival at each corner.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
