{
 "version": "1.6d",
 "name": "starogard_eco",
 "top": "starogard",
 "verdict": "FAIL",
 "release": false,
 "not_run": [],
 "figures": {
  "cells_added": 2500,
  "cells_removed": 0,
  "cells_resized": 1200,
  "nets_rerouted": 2900
 },
 "checks": {
  "frozen": {
   "status": "pass",
   "seconds": 400.0,
   "items": [
    {
     "name": "logic",
     "status": "pass",
     "text": "0 changes"
    }
   ],
   "figures": {
    "cells_added": {
     "value": 2500,
     "recorded": false,
     "scale": null
    },
    "cells_removed": {
     "value": 0,
     "recorded": false,
     "scale": null
    },
    "cells_resized": {
     "value": 1200,
     "recorded": false,
     "scale": null
    },
    "nets_rerouted": {
     "value": 2900,
     "recorded": false,
     "scale": null
    }
   },
   "notes": []
  }
 }
}
