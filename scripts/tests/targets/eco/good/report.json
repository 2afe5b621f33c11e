{"verdict": "PASS", "figures": {"cells_added": 120, "cells_resized": 30, "cells_moved": 0}}
