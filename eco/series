throttle/interface.patch
plane_disable/interface.patch
