set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set results $::env(FLOW_RESULTS)
file mkdir $results
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
# From the clock tree on, a stage names its corners before this file: slow reads the SS libraries and fast the FF
# ones, each with the macros' typical view.
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([dict get {slow FLOW_LIBS fast FLOW_FAST_LIBS} $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}
