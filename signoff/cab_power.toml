# Written by flow/bumps.py from 1_floorplan.def; edit that script, not this file
[power]
sources.VDD = [["M9", 16.500, 15.700], ["M9", 16.500, 17.500], ["M9", 16.500, 57.500], ["M9", 16.500, 62.500], ["M9", 16.500, 67.500], ["M9", 16.500, 107.500], ["M9", 16.500, 112.500], ["M9", 16.500, 117.500], ["M9", 16.500, 157.500], ["M9", 16.500, 162.500], ["M9", 16.500, 167.500], ["M9", 16.500, 207.500], ["M9", 16.500, 212.500], ["M9", 16.500, 217.500], ["M9", 16.500, 257.500], ["M9", 16.500, 262.500], ["M9", 16.500, 267.500], ["M9", 16.500, 307.500], ["M9", 16.500, 312.500], ["M9", 16.500, 317.500], ["M9", 16.500, 357.500], ["M9", 16.500, 362.500], ["M9", 16.500, 367.500], ["M9", 16.500, 407.500], ["M9", 16.500, 412.500], ["M9", 16.500, 417.500], ["M9", 41.500, 32.500], ["M9", 41.500, 37.500], ["M9", 41.500, 42.500], ["M9", 41.500, 82.500], ["M9", 41.500, 87.500], ["M9", 41.500, 92.500], ["M9", 41.500, 132.500], ["M9", 41.500, 137.500], ["M9", 41.500, 142.500], ["M9", 41.500, 182.500], ["M9", 41.500, 187.500], ["M9", 41.500, 192.500], ["M9", 41.500, 232.500], ["M9", 41.500, 237.500], ["M9", 41.500, 242.500], ["M9", 41.500, 282.500], ["M9", 41.500, 287.500], ["M9", 41.500, 292.500], ["M9", 41.500, 332.500], ["M9", 41.500, 337.500], ["M9", 41.500, 342.500], ["M9", 41.500, 382.500], ["M9", 41.500, 387.500], ["M9", 41.500, 392.500], ["M9", 41.500, 432.500], ["M9", 41.500, 437.500], ["M9", 41.500, 442.300], ["M9", 66.500, 15.700], ["M9", 66.500, 17.500], ["M9", 66.500, 57.500], ["M9", 66.500, 62.500], ["M9", 66.500, 67.500], ["M9", 66.500, 107.500], ["M9", 66.500, 112.500], ["M9", 66.500, 117.500], ["M9", 66.500, 157.500], ["M9", 66.500, 162.500], ["M9", 66.500, 167.500], ["M9", 66.500, 207.500], ["M9", 66.500, 212.500], ["M9", 66.500, 217.500], ["M9", 66.500, 257.500], ["M9", 66.500, 262.500], ["M9", 66.500, 267.500], ["M9", 66.500, 307.500], ["M9", 66.500, 312.500], ["M9", 66.500, 317.500], ["M9", 66.500, 357.500], ["M9", 66.500, 362.500], ["M9", 66.500, 367.500], ["M9", 66.500, 407.500], ["M9", 66.500, 412.500], ["M9", 66.500, 417.500], ["M9", 91.500, 32.500], ["M9", 91.500, 37.500], ["M9", 91.500, 42.500], ["M9", 91.500, 82.500], ["M9", 91.500, 87.500], ["M9", 91.500, 92.500], ["M9", 91.500, 132.500], ["M9", 91.500, 137.500], ["M9", 91.500, 142.500], ["M9", 91.500, 182.500], ["M9", 91.500, 187.500], ["M9", 91.500, 192.500], ["M9", 91.500, 232.500], ["M9", 91.500, 237.500], ["M9", 91.500, 242.500], ["M9", 91.500, 282.500], ["M9", 91.500, 287.500], ["M9", 91.500, 292.500], ["M9", 91.500, 332.500], ["M9", 91.500, 337.500], ["M9", 91.500, 342.500], ["M9", 91.500, 382.500], ["M9", 91.500, 387.500], ["M9", 91.500, 392.500], ["M9", 91.500, 432.500], ["M9", 91.500, 437.500], ["M9", 91.500, 442.300], ["M9", 116.500, 15.700], ["M9", 116.500, 17.500], ["M9", 116.500, 57.500], ["M9", 116.500, 62.500], ["M9", 116.500, 67.500], ["M9", 116.500, 107.500], ["M9", 116.500, 112.500], ["M9", 116.500, 117.500], ["M9", 116.500, 157.500], ["M9", 116.500, 162.500], ["M9", 116.500, 167.500], ["M9", 116.500, 207.500], ["M9", 116.500, 212.500], ["M9", 116.500, 217.500], ["M9", 116.500, 257.500], ["M9", 116.500, 262.500], ["M9", 116.500, 267.500], ["M9", 116.500, 307.500], ["M9", 116.500, 312.500], ["M9", 116.500, 317.500], ["M9", 116.500, 357.500], ["M9", 116.500, 362.500], ["M9", 116.500, 367.500], ["M9", 116.500, 407.500], ["M9", 116.500, 412.500], ["M9", 116.500, 417.500], ["M9", 141.500, 32.500], ["M9", 141.500, 37.500], ["M9", 141.500, 42.500], ["M9", 141.500, 82.500], ["M9", 141.500, 87.500], ["M9", 141.500, 92.500], ["M9", 141.500, 132.500], ["M9", 141.500, 137.500], ["M9", 141.500, 142.500], ["M9", 141.500, 182.500], ["M9", 141.500, 187.500], ["M9", 141.500, 192.500], ["M9", 141.500, 232.500], ["M9", 141.500, 237.500], ["M9", 141.500, 242.500], ["M9", 141.500, 282.500], ["M9", 141.500, 287.500], ["M9", 141.500, 292.500], ["M9", 141.500, 332.500], ["M9", 141.500, 337.500], ["M9", 141.500, 342.500], ["M9", 141.500, 382.500], ["M9", 141.500, 387.500], ["M9", 141.500, 392.500], ["M9", 141.500, 432.500], ["M9", 141.500, 437.500], ["M9", 141.500, 442.300], ["M9", 166.500, 15.700], ["M9", 166.500, 17.500], ["M9", 166.500, 57.500], ["M9", 166.500, 62.500], ["M9", 166.500, 67.500], ["M9", 166.500, 107.500], ["M9", 166.500, 112.500], ["M9", 166.500, 117.500], ["M9", 166.500, 157.500], ["M9", 166.500, 162.500], ["M9", 166.500, 167.500], ["M9", 166.500, 207.500], ["M9", 166.500, 212.500], ["M9", 166.500, 217.500], ["M9", 166.500, 257.500], ["M9", 166.500, 262.500], ["M9", 166.500, 267.500], ["M9", 166.500, 307.500], ["M9", 166.500, 312.500], ["M9", 166.500, 317.500], ["M9", 166.500, 357.500], ["M9", 166.500, 362.500], ["M9", 166.500, 367.500], ["M9", 166.500, 407.500], ["M9", 166.500, 412.500], ["M9", 166.500, 417.500], ["M9", 191.500, 32.500], ["M9", 191.500, 37.500], ["M9", 191.500, 42.500], ["M9", 191.500, 82.500], ["M9", 191.500, 87.500], ["M9", 191.500, 92.500], ["M9", 191.500, 132.500], ["M9", 191.500, 137.500], ["M9", 191.500, 142.500], ["M9", 191.500, 182.500], ["M9", 191.500, 187.500], ["M9", 191.500, 192.500], ["M9", 191.500, 232.500], ["M9", 191.500, 237.500], ["M9", 191.500, 242.500], ["M9", 191.500, 282.500], ["M9", 191.500, 287.500], ["M9", 191.500, 292.500], ["M9", 191.500, 332.500], ["M9", 191.500, 337.500], ["M9", 191.500, 342.500], ["M9", 191.500, 382.500], ["M9", 191.500, 387.500], ["M9", 191.500, 392.500], ["M9", 191.500, 432.500], ["M9", 191.500, 437.500], ["M9", 191.500, 442.300], ["M9", 216.500, 15.700], ["M9", 216.500, 17.500], ["M9", 216.500, 57.500], ["M9", 216.500, 62.500], ["M9", 216.500, 67.500], ["M9", 216.500, 107.500], ["M9", 216.500, 112.500], ["M9", 216.500, 117.500], ["M9", 216.500, 157.500], ["M9", 216.500, 162.500], ["M9", 216.500, 167.500], ["M9", 216.500, 207.500], ["M9", 216.500, 212.500], ["M9", 216.500, 217.500], ["M9", 216.500, 257.500], ["M9", 216.500, 262.500], ["M9", 216.500, 267.500], ["M9", 216.500, 307.500], ["M9", 216.500, 312.500], ["M9", 216.500, 317.500], ["M9", 216.500, 357.500], ["M9", 216.500, 362.500], ["M9", 216.500, 367.500], ["M9", 216.500, 407.500], ["M9", 216.500, 412.500], ["M9", 216.500, 417.500], ["M9", 241.500, 32.500], ["M9", 241.500, 37.500], ["M9", 241.500, 42.500], ["M9", 241.500, 82.500], ["M9", 241.500, 87.500], ["M9", 241.500, 92.500], ["M9", 241.500, 132.500], ["M9", 241.500, 137.500], ["M9", 241.500, 142.500], ["M9", 241.500, 182.500], ["M9", 241.500, 187.500], ["M9", 241.500, 192.500], ["M9", 241.500, 232.500], ["M9", 241.500, 237.500], ["M9", 241.500, 242.500], ["M9", 241.500, 282.500], ["M9", 241.500, 287.500], ["M9", 241.500, 292.500], ["M9", 241.500, 332.500], ["M9", 241.500, 337.500], ["M9", 241.500, 342.500], ["M9", 241.500, 382.500], ["M9", 241.500, 387.500], ["M9", 241.500, 392.500], ["M9", 241.500, 432.500], ["M9", 241.500, 437.500], ["M9", 241.500, 442.300], ["M9", 266.500, 15.700], ["M9", 266.500, 17.500], ["M9", 266.500, 57.500], ["M9", 266.500, 62.500], ["M9", 266.500, 67.500], ["M9", 266.500, 107.500], ["M9", 266.500, 112.500], ["M9", 266.500, 117.500], ["M9", 266.500, 157.500], ["M9", 266.500, 162.500], ["M9", 266.500, 167.500], ["M9", 266.500, 207.500], ["M9", 266.500, 212.500], ["M9", 266.500, 217.500], ["M9", 266.500, 257.500], ["M9", 266.500, 262.500], ["M9", 266.500, 267.500], ["M9", 266.500, 307.500], ["M9", 266.500, 312.500], ["M9", 266.500, 317.500], ["M9", 266.500, 357.500], ["M9", 266.500, 362.500], ["M9", 266.500, 367.500], ["M9", 266.500, 407.500], ["M9", 266.500, 412.500], ["M9", 266.500, 417.500], ["M9", 291.500, 32.500], ["M9", 291.500, 37.500], ["M9", 291.500, 42.500], ["M9", 291.500, 82.500], ["M9", 291.500, 87.500], ["M9", 291.500, 92.500], ["M9", 291.500, 132.500], ["M9", 291.500, 137.500], ["M9", 291.500, 142.500], ["M9", 291.500, 182.500], ["M9", 291.500, 187.500], ["M9", 291.500, 192.500], ["M9", 291.500, 232.500], ["M9", 291.500, 237.500], ["M9", 291.500, 242.500], ["M9", 291.500, 282.500], ["M9", 291.500, 287.500], ["M9", 291.500, 292.500], ["M9", 291.500, 332.500], ["M9", 291.500, 337.500], ["M9", 291.500, 342.500], ["M9", 291.500, 382.500], ["M9", 291.500, 387.500], ["M9", 291.500, 392.500], ["M9", 291.500, 432.500], ["M9", 291.500, 437.500], ["M9", 291.500, 442.300], ["M9", 316.500, 15.700], ["M9", 316.500, 17.500], ["M9", 316.500, 57.500], ["M9", 316.500, 62.500], ["M9", 316.500, 67.500], ["M9", 316.500, 107.500], ["M9", 316.500, 112.500], ["M9", 316.500, 117.500], ["M9", 316.500, 157.500], ["M9", 316.500, 162.500], ["M9", 316.500, 167.500], ["M9", 316.500, 207.500], ["M9", 316.500, 212.500], ["M9", 316.500, 217.500], ["M9", 316.500, 257.500], ["M9", 316.500, 262.500], ["M9", 316.500, 267.500], ["M9", 316.500, 307.500], ["M9", 316.500, 312.500], ["M9", 316.500, 317.500], ["M9", 316.500, 357.500], ["M9", 316.500, 362.500], ["M9", 316.500, 367.500], ["M9", 316.500, 407.500], ["M9", 316.500, 412.500], ["M9", 316.500, 417.500], ["M9", 341.500, 32.500], ["M9", 341.500, 37.500], ["M9", 341.500, 42.500], ["M9", 341.500, 82.500], ["M9", 341.500, 87.500], ["M9", 341.500, 92.500], ["M9", 341.500, 132.500], ["M9", 341.500, 137.500], ["M9", 341.500, 142.500], ["M9", 341.500, 182.500], ["M9", 341.500, 187.500], ["M9", 341.500, 192.500], ["M9", 341.500, 232.500], ["M9", 341.500, 237.500], ["M9", 341.500, 242.500], ["M9", 341.500, 282.500], ["M9", 341.500, 287.500], ["M9", 341.500, 292.500], ["M9", 341.500, 332.500], ["M9", 341.500, 337.500], ["M9", 341.500, 342.500], ["M9", 341.500, 382.500], ["M9", 341.500, 387.500], ["M9", 341.500, 392.500], ["M9", 341.500, 432.500], ["M9", 341.500, 437.500], ["M9", 341.500, 442.300], ["M9", 366.500, 15.700], ["M9", 366.500, 17.500], ["M9", 366.500, 57.500], ["M9", 366.500, 62.500], ["M9", 366.500, 67.500], ["M9", 366.500, 107.500], ["M9", 366.500, 112.500], ["M9", 366.500, 117.500], ["M9", 366.500, 157.500], ["M9", 366.500, 162.500], ["M9", 366.500, 167.500], ["M9", 366.500, 207.500], ["M9", 366.500, 212.500], ["M9", 366.500, 217.500], ["M9", 366.500, 257.500], ["M9", 366.500, 262.500], ["M9", 366.500, 267.500], ["M9", 366.500, 307.500], ["M9", 366.500, 312.500], ["M9", 366.500, 317.500], ["M9", 366.500, 357.500], ["M9", 366.500, 362.500], ["M9", 366.500, 367.500], ["M9", 366.500, 407.500], ["M9", 366.500, 412.500], ["M9", 366.500, 417.500], ["M9", 391.500, 32.500], ["M9", 391.500, 37.500], ["M9", 391.500, 42.500], ["M9", 391.500, 82.500], ["M9", 391.500, 87.500], ["M9", 391.500, 92.500], ["M9", 391.500, 132.500], ["M9", 391.500, 137.500], ["M9", 391.500, 142.500], ["M9", 391.500, 182.500], ["M9", 391.500, 187.500], ["M9", 391.500, 192.500], ["M9", 391.500, 232.500], ["M9", 391.500, 237.500], ["M9", 391.500, 242.500], ["M9", 391.500, 282.500], ["M9", 391.500, 287.500], ["M9", 391.500, 292.500], ["M9", 391.500, 332.500], ["M9", 391.500, 337.500], ["M9", 391.500, 342.500], ["M9", 391.500, 382.500], ["M9", 391.500, 387.500], ["M9", 391.500, 392.500], ["M9", 391.500, 432.500], ["M9", 391.500, 437.500], ["M9", 391.500, 442.300], ["M9", 416.500, 15.700], ["M9", 416.500, 17.500], ["M9", 416.500, 57.500], ["M9", 416.500, 62.500], ["M9", 416.500, 67.500], ["M9", 416.500, 107.500], ["M9", 416.500, 112.500], ["M9", 416.500, 117.500], ["M9", 416.500, 157.500], ["M9", 416.500, 162.500], ["M9", 416.500, 167.500], ["M9", 416.500, 207.500], ["M9", 416.500, 212.500], ["M9", 416.500, 217.500], ["M9", 416.500, 257.500], ["M9", 416.500, 262.500], ["M9", 416.500, 267.500], ["M9", 416.500, 307.500], ["M9", 416.500, 312.500], ["M9", 416.500, 317.500], ["M9", 416.500, 357.500], ["M9", 416.500, 362.500], ["M9", 416.500, 367.500], ["M9", 416.500, 407.500], ["M9", 416.500, 412.500], ["M9", 416.500, 417.500], ["M9", 441.500, 32.500], ["M9", 441.500, 37.500], ["M9", 441.500, 42.500], ["M9", 441.500, 82.500], ["M9", 441.500, 87.500], ["M9", 441.500, 92.500], ["M9", 441.500, 132.500], ["M9", 441.500, 137.500], ["M9", 441.500, 142.500], ["M9", 441.500, 182.500], ["M9", 441.500, 187.500], ["M9", 441.500, 192.500], ["M9", 441.500, 232.500], ["M9", 441.500, 237.500], ["M9", 441.500, 242.500], ["M9", 441.500, 282.500], ["M9", 441.500, 287.500], ["M9", 441.500, 292.500], ["M9", 441.500, 332.500], ["M9", 441.500, 337.500], ["M9", 441.500, 342.500], ["M9", 441.500, 382.500], ["M9", 441.500, 387.500], ["M9", 441.500, 392.500], ["M9", 441.500, 432.500], ["M9", 441.500, 437.500], ["M9", 441.500, 442.300]]
sources.VSS = [["M9", 8.500, 32.500], ["M9", 8.500, 37.500], ["M9", 8.500, 42.500], ["M9", 8.500, 82.500], ["M9", 8.500, 87.500], ["M9", 8.500, 92.500], ["M9", 8.500, 132.500], ["M9", 8.500, 137.500], ["M9", 8.500, 142.500], ["M9", 8.500, 182.500], ["M9", 8.500, 187.500], ["M9", 8.500, 192.500], ["M9", 8.500, 232.500], ["M9", 8.500, 237.500], ["M9", 8.500, 242.500], ["M9", 8.500, 282.500], ["M9", 8.500, 287.500], ["M9", 8.500, 292.500], ["M9", 8.500, 332.500], ["M9", 8.500, 337.500], ["M9", 8.500, 342.500], ["M9", 8.500, 382.500], ["M9", 8.500, 387.500], ["M9", 8.500, 392.500], ["M9", 8.500, 432.500], ["M9", 8.500, 437.500], ["M9", 8.500, 442.500], ["M9", 33.500, 7.700], ["M9", 33.500, 12.500], ["M9", 33.500, 17.500], ["M9", 33.500, 57.500], ["M9", 33.500, 62.500], ["M9", 33.500, 67.500], ["M9", 33.500, 107.500], ["M9", 33.500, 112.500], ["M9", 33.500, 117.500], ["M9", 33.500, 157.500], ["M9", 33.500, 162.500], ["M9", 33.500, 167.500], ["M9", 33.500, 207.500], ["M9", 33.500, 212.500], ["M9", 33.500, 217.500], ["M9", 33.500, 257.500], ["M9", 33.500, 262.500], ["M9", 33.500, 267.500], ["M9", 33.500, 307.500], ["M9", 33.500, 312.500], ["M9", 33.500, 317.500], ["M9", 33.500, 357.500], ["M9", 33.500, 362.500], ["M9", 33.500, 367.500], ["M9", 33.500, 407.500], ["M9", 33.500, 412.500], ["M9", 33.500, 417.500], ["M9", 58.500, 32.500], ["M9", 58.500, 37.500], ["M9", 58.500, 42.500], ["M9", 58.500, 82.500], ["M9", 58.500, 87.500], ["M9", 58.500, 92.500], ["M9", 58.500, 132.500], ["M9", 58.500, 137.500], ["M9", 58.500, 142.500], ["M9", 58.500, 182.500], ["M9", 58.500, 187.500], ["M9", 58.500, 192.500], ["M9", 58.500, 232.500], ["M9", 58.500, 237.500], ["M9", 58.500, 242.500], ["M9", 58.500, 282.500], ["M9", 58.500, 287.500], ["M9", 58.500, 292.500], ["M9", 58.500, 332.500], ["M9", 58.500, 337.500], ["M9", 58.500, 342.500], ["M9", 58.500, 382.500], ["M9", 58.500, 387.500], ["M9", 58.500, 392.500], ["M9", 58.500, 432.500], ["M9", 58.500, 437.500], ["M9", 58.500, 442.500], ["M9", 83.500, 7.700], ["M9", 83.500, 12.500], ["M9", 83.500, 17.500], ["M9", 83.500, 57.500], ["M9", 83.500, 62.500], ["M9", 83.500, 67.500], ["M9", 83.500, 107.500], ["M9", 83.500, 112.500], ["M9", 83.500, 117.500], ["M9", 83.500, 157.500], ["M9", 83.500, 162.500], ["M9", 83.500, 167.500], ["M9", 83.500, 207.500], ["M9", 83.500, 212.500], ["M9", 83.500, 217.500], ["M9", 83.500, 257.500], ["M9", 83.500, 262.500], ["M9", 83.500, 267.500], ["M9", 83.500, 307.500], ["M9", 83.500, 312.500], ["M9", 83.500, 317.500], ["M9", 83.500, 357.500], ["M9", 83.500, 362.500], ["M9", 83.500, 367.500], ["M9", 83.500, 407.500], ["M9", 83.500, 412.500], ["M9", 83.500, 417.500], ["M9", 108.500, 32.500], ["M9", 108.500, 37.500], ["M9", 108.500, 42.500], ["M9", 108.500, 82.500], ["M9", 108.500, 87.500], ["M9", 108.500, 92.500], ["M9", 108.500, 132.500], ["M9", 108.500, 137.500], ["M9", 108.500, 142.500], ["M9", 108.500, 182.500], ["M9", 108.500, 187.500], ["M9", 108.500, 192.500], ["M9", 108.500, 232.500], ["M9", 108.500, 237.500], ["M9", 108.500, 242.500], ["M9", 108.500, 282.500], ["M9", 108.500, 287.500], ["M9", 108.500, 292.500], ["M9", 108.500, 332.500], ["M9", 108.500, 337.500], ["M9", 108.500, 342.500], ["M9", 108.500, 382.500], ["M9", 108.500, 387.500], ["M9", 108.500, 392.500], ["M9", 108.500, 432.500], ["M9", 108.500, 437.500], ["M9", 108.500, 442.500], ["M9", 133.500, 7.700], ["M9", 133.500, 12.500], ["M9", 133.500, 17.500], ["M9", 133.500, 57.500], ["M9", 133.500, 62.500], ["M9", 133.500, 67.500], ["M9", 133.500, 107.500], ["M9", 133.500, 112.500], ["M9", 133.500, 117.500], ["M9", 133.500, 157.500], ["M9", 133.500, 162.500], ["M9", 133.500, 167.500], ["M9", 133.500, 207.500], ["M9", 133.500, 212.500], ["M9", 133.500, 217.500], ["M9", 133.500, 257.500], ["M9", 133.500, 262.500], ["M9", 133.500, 267.500], ["M9", 133.500, 307.500], ["M9", 133.500, 312.500], ["M9", 133.500, 317.500], ["M9", 133.500, 357.500], ["M9", 133.500, 362.500], ["M9", 133.500, 367.500], ["M9", 133.500, 407.500], ["M9", 133.500, 412.500], ["M9", 133.500, 417.500], ["M9", 158.500, 32.500], ["M9", 158.500, 37.500], ["M9", 158.500, 42.500], ["M9", 158.500, 82.500], ["M9", 158.500, 87.500], ["M9", 158.500, 92.500], ["M9", 158.500, 132.500], ["M9", 158.500, 137.500], ["M9", 158.500, 142.500], ["M9", 158.500, 182.500], ["M9", 158.500, 187.500], ["M9", 158.500, 192.500], ["M9", 158.500, 232.500], ["M9", 158.500, 237.500], ["M9", 158.500, 242.500], ["M9", 158.500, 282.500], ["M9", 158.500, 287.500], ["M9", 158.500, 292.500], ["M9", 158.500, 332.500], ["M9", 158.500, 337.500], ["M9", 158.500, 342.500], ["M9", 158.500, 382.500], ["M9", 158.500, 387.500], ["M9", 158.500, 392.500], ["M9", 158.500, 432.500], ["M9", 158.500, 437.500], ["M9", 158.500, 442.500], ["M9", 183.500, 7.700], ["M9", 183.500, 12.500], ["M9", 183.500, 17.500], ["M9", 183.500, 57.500], ["M9", 183.500, 62.500], ["M9", 183.500, 67.500], ["M9", 183.500, 107.500], ["M9", 183.500, 112.500], ["M9", 183.500, 117.500], ["M9", 183.500, 157.500], ["M9", 183.500, 162.500], ["M9", 183.500, 167.500], ["M9", 183.500, 207.500], ["M9", 183.500, 212.500], ["M9", 183.500, 217.500], ["M9", 183.500, 257.500], ["M9", 183.500, 262.500], ["M9", 183.500, 267.500], ["M9", 183.500, 307.500], ["M9", 183.500, 312.500], ["M9", 183.500, 317.500], ["M9", 183.500, 357.500], ["M9", 183.500, 362.500], ["M9", 183.500, 367.500], ["M9", 183.500, 407.500], ["M9", 183.500, 412.500], ["M9", 183.500, 417.500], ["M9", 208.500, 32.500], ["M9", 208.500, 37.500], ["M9", 208.500, 42.500], ["M9", 208.500, 82.500], ["M9", 208.500, 87.500], ["M9", 208.500, 92.500], ["M9", 208.500, 132.500], ["M9", 208.500, 137.500], ["M9", 208.500, 142.500], ["M9", 208.500, 182.500], ["M9", 208.500, 187.500], ["M9", 208.500, 192.500], ["M9", 208.500, 232.500], ["M9", 208.500, 237.500], ["M9", 208.500, 242.500], ["M9", 208.500, 282.500], ["M9", 208.500, 287.500], ["M9", 208.500, 292.500], ["M9", 208.500, 332.500], ["M9", 208.500, 337.500], ["M9", 208.500, 342.500], ["M9", 208.500, 382.500], ["M9", 208.500, 387.500], ["M9", 208.500, 392.500], ["M9", 208.500, 432.500], ["M9", 208.500, 437.500], ["M9", 208.500, 442.500], ["M9", 233.500, 7.700], ["M9", 233.500, 12.500], ["M9", 233.500, 17.500], ["M9", 233.500, 57.500], ["M9", 233.500, 62.500], ["M9", 233.500, 67.500], ["M9", 233.500, 107.500], ["M9", 233.500, 112.500], ["M9", 233.500, 117.500], ["M9", 233.500, 157.500], ["M9", 233.500, 162.500], ["M9", 233.500, 167.500], ["M9", 233.500, 207.500], ["M9", 233.500, 212.500], ["M9", 233.500, 217.500], ["M9", 233.500, 257.500], ["M9", 233.500, 262.500], ["M9", 233.500, 267.500], ["M9", 233.500, 307.500], ["M9", 233.500, 312.500], ["M9", 233.500, 317.500], ["M9", 233.500, 357.500], ["M9", 233.500, 362.500], ["M9", 233.500, 367.500], ["M9", 233.500, 407.500], ["M9", 233.500, 412.500], ["M9", 233.500, 417.500], ["M9", 258.500, 32.500], ["M9", 258.500, 37.500], ["M9", 258.500, 42.500], ["M9", 258.500, 82.500], ["M9", 258.500, 87.500], ["M9", 258.500, 92.500], ["M9", 258.500, 132.500], ["M9", 258.500, 137.500], ["M9", 258.500, 142.500], ["M9", 258.500, 182.500], ["M9", 258.500, 187.500], ["M9", 258.500, 192.500], ["M9", 258.500, 232.500], ["M9", 258.500, 237.500], ["M9", 258.500, 242.500], ["M9", 258.500, 282.500], ["M9", 258.500, 287.500], ["M9", 258.500, 292.500], ["M9", 258.500, 332.500], ["M9", 258.500, 337.500], ["M9", 258.500, 342.500], ["M9", 258.500, 382.500], ["M9", 258.500, 387.500], ["M9", 258.500, 392.500], ["M9", 258.500, 432.500], ["M9", 258.500, 437.500], ["M9", 258.500, 442.500], ["M9", 283.500, 7.700], ["M9", 283.500, 12.500], ["M9", 283.500, 17.500], ["M9", 283.500, 57.500], ["M9", 283.500, 62.500], ["M9", 283.500, 67.500], ["M9", 283.500, 107.500], ["M9", 283.500, 112.500], ["M9", 283.500, 117.500], ["M9", 283.500, 157.500], ["M9", 283.500, 162.500], ["M9", 283.500, 167.500], ["M9", 283.500, 207.500], ["M9", 283.500, 212.500], ["M9", 283.500, 217.500], ["M9", 283.500, 257.500], ["M9", 283.500, 262.500], ["M9", 283.500, 267.500], ["M9", 283.500, 307.500], ["M9", 283.500, 312.500], ["M9", 283.500, 317.500], ["M9", 283.500, 357.500], ["M9", 283.500, 362.500], ["M9", 283.500, 367.500], ["M9", 283.500, 407.500], ["M9", 283.500, 412.500], ["M9", 283.500, 417.500], ["M9", 308.500, 32.500], ["M9", 308.500, 37.500], ["M9", 308.500, 42.500], ["M9", 308.500, 82.500], ["M9", 308.500, 87.500], ["M9", 308.500, 92.500], ["M9", 308.500, 132.500], ["M9", 308.500, 137.500], ["M9", 308.500, 142.500], ["M9", 308.500, 182.500], ["M9", 308.500, 187.500], ["M9", 308.500, 192.500], ["M9", 308.500, 232.500], ["M9", 308.500, 237.500], ["M9", 308.500, 242.500], ["M9", 308.500, 282.500], ["M9", 308.500, 287.500], ["M9", 308.500, 292.500], ["M9", 308.500, 332.500], ["M9", 308.500, 337.500], ["M9", 308.500, 342.500], ["M9", 308.500, 382.500], ["M9", 308.500, 387.500], ["M9", 308.500, 392.500], ["M9", 308.500, 432.500], ["M9", 308.500, 437.500], ["M9", 308.500, 442.500], ["M9", 333.500, 7.700], ["M9", 333.500, 12.500], ["M9", 333.500, 17.500], ["M9", 333.500, 57.500], ["M9", 333.500, 62.500], ["M9", 333.500, 67.500], ["M9", 333.500, 107.500], ["M9", 333.500, 112.500], ["M9", 333.500, 117.500], ["M9", 333.500, 157.500], ["M9", 333.500, 162.500], ["M9", 333.500, 167.500], ["M9", 333.500, 207.500], ["M9", 333.500, 212.500], ["M9", 333.500, 217.500], ["M9", 333.500, 257.500], ["M9", 333.500, 262.500], ["M9", 333.500, 267.500], ["M9", 333.500, 307.500], ["M9", 333.500, 312.500], ["M9", 333.500, 317.500], ["M9", 333.500, 357.500], ["M9", 333.500, 362.500], ["M9", 333.500, 367.500], ["M9", 333.500, 407.500], ["M9", 333.500, 412.500], ["M9", 333.500, 417.500], ["M9", 358.500, 32.500], ["M9", 358.500, 37.500], ["M9", 358.500, 42.500], ["M9", 358.500, 82.500], ["M9", 358.500, 87.500], ["M9", 358.500, 92.500], ["M9", 358.500, 132.500], ["M9", 358.500, 137.500], ["M9", 358.500, 142.500], ["M9", 358.500, 182.500], ["M9", 358.500, 187.500], ["M9", 358.500, 192.500], ["M9", 358.500, 232.500], ["M9", 358.500, 237.500], ["M9", 358.500, 242.500], ["M9", 358.500, 282.500], ["M9", 358.500, 287.500], ["M9", 358.500, 292.500], ["M9", 358.500, 332.500], ["M9", 358.500, 337.500], ["M9", 358.500, 342.500], ["M9", 358.500, 382.500], ["M9", 358.500, 387.500], ["M9", 358.500, 392.500], ["M9", 358.500, 432.500], ["M9", 358.500, 437.500], ["M9", 358.500, 442.500], ["M9", 383.500, 7.700], ["M9", 383.500, 12.500], ["M9", 383.500, 17.500], ["M9", 383.500, 57.500], ["M9", 383.500, 62.500], ["M9", 383.500, 67.500], ["M9", 383.500, 107.500], ["M9", 383.500, 112.500], ["M9", 383.500, 117.500], ["M9", 383.500, 157.500], ["M9", 383.500, 162.500], ["M9", 383.500, 167.500], ["M9", 383.500, 207.500], ["M9", 383.500, 212.500], ["M9", 383.500, 217.500], ["M9", 383.500, 257.500], ["M9", 383.500, 262.500], ["M9", 383.500, 267.500], ["M9", 383.500, 307.500], ["M9", 383.500, 312.500], ["M9", 383.500, 317.500], ["M9", 383.500, 357.500], ["M9", 383.500, 362.500], ["M9", 383.500, 367.500], ["M9", 383.500, 407.500], ["M9", 383.500, 412.500], ["M9", 383.500, 417.500], ["M9", 408.500, 32.500], ["M9", 408.500, 37.500], ["M9", 408.500, 42.500], ["M9", 408.500, 82.500], ["M9", 408.500, 87.500], ["M9", 408.500, 92.500], ["M9", 408.500, 132.500], ["M9", 408.500, 137.500], ["M9", 408.500, 142.500], ["M9", 408.500, 182.500], ["M9", 408.500, 187.500], ["M9", 408.500, 192.500], ["M9", 408.500, 232.500], ["M9", 408.500, 237.500], ["M9", 408.500, 242.500], ["M9", 408.500, 282.500], ["M9", 408.500, 287.500], ["M9", 408.500, 292.500], ["M9", 408.500, 332.500], ["M9", 408.500, 337.500], ["M9", 408.500, 342.500], ["M9", 408.500, 382.500], ["M9", 408.500, 387.500], ["M9", 408.500, 392.500], ["M9", 408.500, 432.500], ["M9", 408.500, 437.500], ["M9", 408.500, 442.500], ["M9", 433.500, 7.700], ["M9", 433.500, 12.500], ["M9", 433.500, 17.500], ["M9", 433.500, 57.500], ["M9", 433.500, 62.500], ["M9", 433.500, 67.500], ["M9", 433.500, 107.500], ["M9", 433.500, 112.500], ["M9", 433.500, 117.500], ["M9", 433.500, 157.500], ["M9", 433.500, 162.500], ["M9", 433.500, 167.500], ["M9", 433.500, 207.500], ["M9", 433.500, 212.500], ["M9", 433.500, 217.500], ["M9", 433.500, 257.500], ["M9", 433.500, 262.500], ["M9", 433.500, 267.500], ["M9", 433.500, 307.500], ["M9", 433.500, 312.500], ["M9", 433.500, 317.500], ["M9", 433.500, 357.500], ["M9", 433.500, 362.500], ["M9", 433.500, 367.500], ["M9", 433.500, 407.500], ["M9", 433.500, 412.500], ["M9", 433.500, 417.500]]
