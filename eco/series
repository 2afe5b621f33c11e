throttle/interface.patch
throttle/rtl.patch
throttle/bench.patch
plane_disable/interface.patch
plane_disable/rtl.patch
plane_disable/bench.patch
