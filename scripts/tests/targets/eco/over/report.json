{"verdict": "PASS", "figures": {"cells_added": 250, "cells_resized": 51, "cells_moved": 0}}
