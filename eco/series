throttle/interface.patch
throttle/rtl.patch
plane_disable/interface.patch
plane_disable/rtl.patch
