# Written by flow/bumps.py from 1_floorplan.def; edit that script, not this file
# 18 x 18 bumps from (12.464, 11.600) um on a 25 um pitch
[power]
sources.VDD = [["M9", 8.250, 7.450], ["M9", 8.250, 11.600], ["M9", 8.250, 16.600], ["M9", 8.250, 56.600], ["M9", 8.250, 61.600], ["M9", 8.250, 66.600], ["M9", 8.250, 106.600], ["M9", 8.250, 111.600], ["M9", 8.250, 116.600], ["M9", 8.250, 156.600], ["M9", 8.250, 161.600], ["M9", 8.250, 166.600], ["M9", 8.250, 206.600], ["M9", 8.250, 211.600], ["M9", 8.250, 216.600], ["M9", 8.250, 256.600], ["M9", 8.250, 261.600], ["M9", 8.250, 266.600], ["M9", 8.250, 306.600], ["M9", 8.250, 311.600], ["M9", 8.250, 316.600], ["M9", 8.250, 356.600], ["M9", 8.250, 361.600], ["M9", 8.250, 366.600], ["M9", 8.250, 406.600], ["M9", 8.250, 411.600], ["M9", 8.250, 416.600], ["M9", 33.250, 31.600], ["M9", 33.250, 36.600], ["M9", 33.250, 41.600], ["M9", 33.250, 81.600], ["M9", 33.250, 86.600], ["M9", 33.250, 91.600], ["M9", 33.250, 131.600], ["M9", 33.250, 136.600], ["M9", 33.250, 141.600], ["M9", 33.250, 181.600], ["M9", 33.250, 186.600], ["M9", 33.250, 191.600], ["M9", 33.250, 231.600], ["M9", 33.250, 236.600], ["M9", 33.250, 241.600], ["M9", 33.250, 281.600], ["M9", 33.250, 286.600], ["M9", 33.250, 291.600], ["M9", 33.250, 331.600], ["M9", 33.250, 336.600], ["M9", 33.250, 341.600], ["M9", 33.250, 381.600], ["M9", 33.250, 386.600], ["M9", 33.250, 391.600], ["M9", 33.250, 431.600], ["M9", 33.250, 436.600], ["M9", 33.250, 441.600], ["M9", 58.250, 7.450], ["M9", 58.250, 11.600], ["M9", 58.250, 16.600], ["M9", 58.250, 56.600], ["M9", 58.250, 61.600], ["M9", 58.250, 66.600], ["M9", 58.250, 106.600], ["M9", 58.250, 111.600], ["M9", 58.250, 116.600], ["M9", 58.250, 156.600], ["M9", 58.250, 161.600], ["M9", 58.250, 166.600], ["M9", 58.250, 206.600], ["M9", 58.250, 211.600], ["M9", 58.250, 216.600], ["M9", 58.250, 256.600], ["M9", 58.250, 261.600], ["M9", 58.250, 266.600], ["M9", 58.250, 306.600], ["M9", 58.250, 311.600], ["M9", 58.250, 316.600], ["M9", 58.250, 356.600], ["M9", 58.250, 361.600], ["M9", 58.250, 366.600], ["M9", 58.250, 406.600], ["M9", 58.250, 411.600], ["M9", 58.250, 416.600], ["M9", 83.250, 31.600], ["M9", 83.250, 36.600], ["M9", 83.250, 41.600], ["M9", 83.250, 81.600], ["M9", 83.250, 86.600], ["M9", 83.250, 91.600], ["M9", 83.250, 131.600], ["M9", 83.250, 136.600], ["M9", 83.250, 141.600], ["M9", 83.250, 181.600], ["M9", 83.250, 186.600], ["M9", 83.250, 191.600], ["M9", 83.250, 231.600], ["M9", 83.250, 236.600], ["M9", 83.250, 241.600], ["M9", 83.250, 281.600], ["M9", 83.250, 286.600], ["M9", 83.250, 291.600], ["M9", 83.250, 331.600], ["M9", 83.250, 336.600], ["M9", 83.250, 341.600], ["M9", 83.250, 381.600], ["M9", 83.250, 386.600], ["M9", 83.250, 391.600], ["M9", 83.250, 431.600], ["M9", 83.250, 436.600], ["M9", 83.250, 441.600], ["M9", 108.250, 7.450], ["M9", 108.250, 11.600], ["M9", 108.250, 16.600], ["M9", 108.250, 56.600], ["M9", 108.250, 61.600], ["M9", 108.250, 66.600], ["M9", 108.250, 106.600], ["M9", 108.250, 111.600], ["M9", 108.250, 116.600], ["M9", 108.250, 156.600], ["M9", 108.250, 161.600], ["M9", 108.250, 166.600], ["M9", 108.250, 206.600], ["M9", 108.250, 211.600], ["M9", 108.250, 216.600], ["M9", 108.250, 256.600], ["M9", 108.250, 261.600], ["M9", 108.250, 266.600], ["M9", 108.250, 306.600], ["M9", 108.250, 311.600], ["M9", 108.250, 316.600], ["M9", 108.250, 356.600], ["M9", 108.250, 361.600], ["M9", 108.250, 366.600], ["M9", 108.250, 406.600], ["M9", 108.250, 411.600], ["M9", 108.250, 416.600], ["M9", 133.250, 31.600], ["M9", 133.250, 36.600], ["M9", 133.250, 41.600], ["M9", 133.250, 81.600], ["M9", 133.250, 86.600], ["M9", 133.250, 91.600], ["M9", 133.250, 131.600], ["M9", 133.250, 136.600], ["M9", 133.250, 141.600], ["M9", 133.250, 181.600], ["M9", 133.250, 186.600], ["M9", 133.250, 191.600], ["M9", 133.250, 231.600], ["M9", 133.250, 236.600], ["M9", 133.250, 241.600], ["M9", 133.250, 281.600], ["M9", 133.250, 286.600], ["M9", 133.250, 291.600], ["M9", 133.250, 331.600], ["M9", 133.250, 336.600], ["M9", 133.250, 341.600], ["M9", 133.250, 381.600], ["M9", 133.250, 386.600], ["M9", 133.250, 391.600], ["M9", 133.250, 431.600], ["M9", 133.250, 436.600], ["M9", 133.250, 441.600], ["M9", 158.250, 7.450], ["M9", 158.250, 11.600], ["M9", 158.250, 16.600], ["M9", 158.250, 56.600], ["M9", 158.250, 61.600], ["M9", 158.250, 66.600], ["M9", 158.250, 106.600], ["M9", 158.250, 111.600], ["M9", 158.250, 116.600], ["M9", 158.250, 156.600], ["M9", 158.250, 161.600], ["M9", 158.250, 166.600], ["M9", 158.250, 206.600], ["M9", 158.250, 211.600], ["M9", 158.250, 216.600], ["M9", 158.250, 256.600], ["M9", 158.250, 261.600], ["M9", 158.250, 266.600], ["M9", 158.250, 306.600], ["M9", 158.250, 311.600], ["M9", 158.250, 316.600], ["M9", 158.250, 356.600], ["M9", 158.250, 361.600], ["M9", 158.250, 366.600], ["M9", 158.250, 406.600], ["M9", 158.250, 411.600], ["M9", 158.250, 416.600], ["M9", 183.250, 31.600], ["M9", 183.250, 36.600], ["M9", 183.250, 41.600], ["M9", 183.250, 81.600], ["M9", 183.250, 86.600], ["M9", 183.250, 91.600], ["M9", 183.250, 131.600], ["M9", 183.250, 136.600], ["M9", 183.250, 141.600], ["M9", 183.250, 181.600], ["M9", 183.250, 186.600], ["M9", 183.250, 191.600], ["M9", 183.250, 231.600], ["M9", 183.250, 236.600], ["M9", 183.250, 241.600], ["M9", 183.250, 281.600], ["M9", 183.250, 286.600], ["M9", 183.250, 291.600], ["M9", 183.250, 331.600], ["M9", 183.250, 336.600], ["M9", 183.250, 341.600], ["M9", 183.250, 381.600], ["M9", 183.250, 386.600], ["M9", 183.250, 391.600], ["M9", 183.250, 431.600], ["M9", 183.250, 436.600], ["M9", 183.250, 441.600], ["M9", 208.250, 7.450], ["M9", 208.250, 11.600], ["M9", 208.250, 16.600], ["M9", 208.250, 56.600], ["M9", 208.250, 61.600], ["M9", 208.250, 66.600], ["M9", 208.250, 106.600], ["M9", 208.250, 111.600], ["M9", 208.250, 116.600], ["M9", 208.250, 156.600], ["M9", 208.250, 161.600], ["M9", 208.250, 166.600], ["M9", 208.250, 206.600], ["M9", 208.250, 211.600], ["M9", 208.250, 216.600], ["M9", 208.250, 256.600], ["M9", 208.250, 261.600], ["M9", 208.250, 266.600], ["M9", 208.250, 306.600], ["M9", 208.250, 311.600], ["M9", 208.250, 316.600], ["M9", 208.250, 356.600], ["M9", 208.250, 361.600], ["M9", 208.250, 366.600], ["M9", 208.250, 406.600], ["M9", 208.250, 411.600], ["M9", 208.250, 416.600], ["M9", 233.250, 31.600], ["M9", 233.250, 36.600], ["M9", 233.250, 41.600], ["M9", 233.250, 81.600], ["M9", 233.250, 86.600], ["M9", 233.250, 91.600], ["M9", 233.250, 131.600], ["M9", 233.250, 136.600], ["M9", 233.250, 141.600], ["M9", 233.250, 181.600], ["M9", 233.250, 186.600], ["M9", 233.250, 191.600], ["M9", 233.250, 231.600], ["M9", 233.250, 236.600], ["M9", 233.250, 241.600], ["M9", 233.250, 281.600], ["M9", 233.250, 286.600], ["M9", 233.250, 291.600], ["M9", 233.250, 331.600], ["M9", 233.250, 336.600], ["M9", 233.250, 341.600], ["M9", 233.250, 381.600], ["M9", 233.250, 386.600], ["M9", 233.250, 391.600], ["M9", 233.250, 431.600], ["M9", 233.250, 436.600], ["M9", 233.250, 441.600], ["M9", 258.250, 7.450], ["M9", 258.250, 11.600], ["M9", 258.250, 16.600], ["M9", 258.250, 56.600], ["M9", 258.250, 61.600], ["M9", 258.250, 66.600], ["M9", 258.250, 106.600], ["M9", 258.250, 111.600], ["M9", 258.250, 116.600], ["M9", 258.250, 156.600], ["M9", 258.250, 161.600], ["M9", 258.250, 166.600], ["M9", 258.250, 206.600], ["M9", 258.250, 211.600], ["M9", 258.250, 216.600], ["M9", 258.250, 256.600], ["M9", 258.250, 261.600], ["M9", 258.250, 266.600], ["M9", 258.250, 306.600], ["M9", 258.250, 311.600], ["M9", 258.250, 316.600], ["M9", 258.250, 356.600], ["M9", 258.250, 361.600], ["M9", 258.250, 366.600], ["M9", 258.250, 406.600], ["M9", 258.250, 411.600], ["M9", 258.250, 416.600], ["M9", 283.250, 31.600], ["M9", 283.250, 36.600], ["M9", 283.250, 41.600], ["M9", 283.250, 81.600], ["M9", 283.250, 86.600], ["M9", 283.250, 91.600], ["M9", 283.250, 131.600], ["M9", 283.250, 136.600], ["M9", 283.250, 141.600], ["M9", 283.250, 181.600], ["M9", 283.250, 186.600], ["M9", 283.250, 191.600], ["M9", 283.250, 231.600], ["M9", 283.250, 236.600], ["M9", 283.250, 241.600], ["M9", 283.250, 281.600], ["M9", 283.250, 286.600], ["M9", 283.250, 291.600], ["M9", 283.250, 331.600], ["M9", 283.250, 336.600], ["M9", 283.250, 341.600], ["M9", 283.250, 381.600], ["M9", 283.250, 386.600], ["M9", 283.250, 391.600], ["M9", 283.250, 431.600], ["M9", 283.250, 436.600], ["M9", 283.250, 441.600], ["M9", 308.250, 7.450], ["M9", 308.250, 11.600], ["M9", 308.250, 16.600], ["M9", 308.250, 56.600], ["M9", 308.250, 61.600], ["M9", 308.250, 66.600], ["M9", 308.250, 106.600], ["M9", 308.250, 111.600], ["M9", 308.250, 116.600], ["M9", 308.250, 156.600], ["M9", 308.250, 161.600], ["M9", 308.250, 166.600], ["M9", 308.250, 206.600], ["M9", 308.250, 211.600], ["M9", 308.250, 216.600], ["M9", 308.250, 256.600], ["M9", 308.250, 261.600], ["M9", 308.250, 266.600], ["M9", 308.250, 306.600], ["M9", 308.250, 311.600], ["M9", 308.250, 316.600], ["M9", 308.250, 356.600], ["M9", 308.250, 361.600], ["M9", 308.250, 366.600], ["M9", 308.250, 406.600], ["M9", 308.250, 411.600], ["M9", 308.250, 416.600], ["M9", 333.250, 31.600], ["M9", 333.250, 36.600], ["M9", 333.250, 41.600], ["M9", 333.250, 81.600], ["M9", 333.250, 86.600], ["M9", 333.250, 91.600], ["M9", 333.250, 131.600], ["M9", 333.250, 136.600], ["M9", 333.250, 141.600], ["M9", 333.250, 181.600], ["M9", 333.250, 186.600], ["M9", 333.250, 191.600], ["M9", 333.250, 231.600], ["M9", 333.250, 236.600], ["M9", 333.250, 241.600], ["M9", 333.250, 281.600], ["M9", 333.250, 286.600], ["M9", 333.250, 291.600], ["M9", 333.250, 331.600], ["M9", 333.250, 336.600], ["M9", 333.250, 341.600], ["M9", 333.250, 381.600], ["M9", 333.250, 386.600], ["M9", 333.250, 391.600], ["M9", 333.250, 431.600], ["M9", 333.250, 436.600], ["M9", 333.250, 441.600], ["M9", 358.250, 7.450], ["M9", 358.250, 11.600], ["M9", 358.250, 16.600], ["M9", 358.250, 56.600], ["M9", 358.250, 61.600], ["M9", 358.250, 66.600], ["M9", 358.250, 106.600], ["M9", 358.250, 111.600], ["M9", 358.250, 116.600], ["M9", 358.250, 156.600], ["M9", 358.250, 161.600], ["M9", 358.250, 166.600], ["M9", 358.250, 206.600], ["M9", 358.250, 211.600], ["M9", 358.250, 216.600], ["M9", 358.250, 256.600], ["M9", 358.250, 261.600], ["M9", 358.250, 266.600], ["M9", 358.250, 306.600], ["M9", 358.250, 311.600], ["M9", 358.250, 316.600], ["M9", 358.250, 356.600], ["M9", 358.250, 361.600], ["M9", 358.250, 366.600], ["M9", 358.250, 406.600], ["M9", 358.250, 411.600], ["M9", 358.250, 416.600], ["M9", 383.250, 31.600], ["M9", 383.250, 36.600], ["M9", 383.250, 41.600], ["M9", 383.250, 81.600], ["M9", 383.250, 86.600], ["M9", 383.250, 91.600], ["M9", 383.250, 131.600], ["M9", 383.250, 136.600], ["M9", 383.250, 141.600], ["M9", 383.250, 181.600], ["M9", 383.250, 186.600], ["M9", 383.250, 191.600], ["M9", 383.250, 231.600], ["M9", 383.250, 236.600], ["M9", 383.250, 241.600], ["M9", 383.250, 281.600], ["M9", 383.250, 286.600], ["M9", 383.250, 291.600], ["M9", 383.250, 331.600], ["M9", 383.250, 336.600], ["M9", 383.250, 341.600], ["M9", 383.250, 381.600], ["M9", 383.250, 386.600], ["M9", 383.250, 391.600], ["M9", 383.250, 431.600], ["M9", 383.250, 436.600], ["M9", 383.250, 441.600], ["M9", 408.250, 7.450], ["M9", 408.250, 11.600], ["M9", 408.250, 16.600], ["M9", 408.250, 56.600], ["M9", 408.250, 61.600], ["M9", 408.250, 66.600], ["M9", 408.250, 106.600], ["M9", 408.250, 111.600], ["M9", 408.250, 116.600], ["M9", 408.250, 156.600], ["M9", 408.250, 161.600], ["M9", 408.250, 166.600], ["M9", 408.250, 206.600], ["M9", 408.250, 211.600], ["M9", 408.250, 216.600], ["M9", 408.250, 256.600], ["M9", 408.250, 261.600], ["M9", 408.250, 266.600], ["M9", 408.250, 306.600], ["M9", 408.250, 311.600], ["M9", 408.250, 316.600], ["M9", 408.250, 356.600], ["M9", 408.250, 361.600], ["M9", 408.250, 366.600], ["M9", 408.250, 406.600], ["M9", 408.250, 411.600], ["M9", 408.250, 416.600], ["M9", 433.250, 31.600], ["M9", 433.250, 36.600], ["M9", 433.250, 41.600], ["M9", 433.250, 81.600], ["M9", 433.250, 86.600], ["M9", 433.250, 91.600], ["M9", 433.250, 131.600], ["M9", 433.250, 136.600], ["M9", 433.250, 141.600], ["M9", 433.250, 181.600], ["M9", 433.250, 186.600], ["M9", 433.250, 191.600], ["M9", 433.250, 231.600], ["M9", 433.250, 236.600], ["M9", 433.250, 241.600], ["M9", 433.250, 281.600], ["M9", 433.250, 286.600], ["M9", 433.250, 291.600], ["M9", 433.250, 331.600], ["M9", 433.250, 336.600], ["M9", 433.250, 341.600], ["M9", 433.250, 381.600], ["M9", 433.250, 386.600], ["M9", 433.250, 391.600], ["M9", 433.250, 431.600], ["M9", 433.250, 436.600], ["M9", 433.250, 441.600]]
sources.VSS = [["M9", 14.500, 31.600], ["M9", 14.500, 36.600], ["M9", 14.500, 41.600], ["M9", 14.500, 81.600], ["M9", 14.500, 86.600], ["M9", 14.500, 91.600], ["M9", 14.500, 131.600], ["M9", 14.500, 136.600], ["M9", 14.500, 141.600], ["M9", 14.500, 181.600], ["M9", 14.500, 186.600], ["M9", 14.500, 191.600], ["M9", 14.500, 231.600], ["M9", 14.500, 236.600], ["M9", 14.500, 241.600], ["M9", 14.500, 281.600], ["M9", 14.500, 286.600], ["M9", 14.500, 291.600], ["M9", 14.500, 331.600], ["M9", 14.500, 336.600], ["M9", 14.500, 341.600], ["M9", 14.500, 381.600], ["M9", 14.500, 386.600], ["M9", 14.500, 391.600], ["M9", 14.500, 431.600], ["M9", 14.500, 436.600], ["M9", 14.500, 440.300], ["M9", 39.500, 6.600], ["M9", 39.500, 11.600], ["M9", 39.500, 16.600], ["M9", 39.500, 56.600], ["M9", 39.500, 61.600], ["M9", 39.500, 66.600], ["M9", 39.500, 106.600], ["M9", 39.500, 111.600], ["M9", 39.500, 116.600], ["M9", 39.500, 156.600], ["M9", 39.500, 161.600], ["M9", 39.500, 166.600], ["M9", 39.500, 206.600], ["M9", 39.500, 211.600], ["M9", 39.500, 216.600], ["M9", 39.500, 256.600], ["M9", 39.500, 261.600], ["M9", 39.500, 266.600], ["M9", 39.500, 306.600], ["M9", 39.500, 311.600], ["M9", 39.500, 316.600], ["M9", 39.500, 356.600], ["M9", 39.500, 361.600], ["M9", 39.500, 366.600], ["M9", 39.500, 406.600], ["M9", 39.500, 411.600], ["M9", 39.500, 416.600], ["M9", 64.500, 31.600], ["M9", 64.500, 36.600], ["M9", 64.500, 41.600], ["M9", 64.500, 81.600], ["M9", 64.500, 86.600], ["M9", 64.500, 91.600], ["M9", 64.500, 131.600], ["M9", 64.500, 136.600], ["M9", 64.500, 141.600], ["M9", 64.500, 181.600], ["M9", 64.500, 186.600], ["M9", 64.500, 191.600], ["M9", 64.500, 231.600], ["M9", 64.500, 236.600], ["M9", 64.500, 241.600], ["M9", 64.500, 281.600], ["M9", 64.500, 286.600], ["M9", 64.500, 291.600], ["M9", 64.500, 331.600], ["M9", 64.500, 336.600], ["M9", 64.500, 341.600], ["M9", 64.500, 381.600], ["M9", 64.500, 386.600], ["M9", 64.500, 391.600], ["M9", 64.500, 431.600], ["M9", 64.500, 436.600], ["M9", 64.500, 440.300], ["M9", 89.500, 6.600], ["M9", 89.500, 11.600], ["M9", 89.500, 16.600], ["M9", 89.500, 56.600], ["M9", 89.500, 61.600], ["M9", 89.500, 66.600], ["M9", 89.500, 106.600], ["M9", 89.500, 111.600], ["M9", 89.500, 116.600], ["M9", 89.500, 156.600], ["M9", 89.500, 161.600], ["M9", 89.500, 166.600], ["M9", 89.500, 206.600], ["M9", 89.500, 211.600], ["M9", 89.500, 216.600], ["M9", 89.500, 256.600], ["M9", 89.500, 261.600], ["M9", 89.500, 266.600], ["M9", 89.500, 306.600], ["M9", 89.500, 311.600], ["M9", 89.500, 316.600], ["M9", 89.500, 356.600], ["M9", 89.500, 361.600], ["M9", 89.500, 366.600], ["M9", 89.500, 406.600], ["M9", 89.500, 411.600], ["M9", 89.500, 416.600], ["M9", 114.500, 31.600], ["M9", 114.500, 36.600], ["M9", 114.500, 41.600], ["M9", 114.500, 81.600], ["M9", 114.500, 86.600], ["M9", 114.500, 91.600], ["M9", 114.500, 131.600], ["M9", 114.500, 136.600], ["M9", 114.500, 141.600], ["M9", 114.500, 181.600], ["M9", 114.500, 186.600], ["M9", 114.500, 191.600], ["M9", 114.500, 231.600], ["M9", 114.500, 236.600], ["M9", 114.500, 241.600], ["M9", 114.500, 281.600], ["M9", 114.500, 286.600], ["M9", 114.500, 291.600], ["M9", 114.500, 331.600], ["M9", 114.500, 336.600], ["M9", 114.500, 341.600], ["M9", 114.500, 381.600], ["M9", 114.500, 386.600], ["M9", 114.500, 391.600], ["M9", 114.500, 431.600], ["M9", 114.500, 436.600], ["M9", 114.500, 440.300], ["M9", 139.500, 6.600], ["M9", 139.500, 11.600], ["M9", 139.500, 16.600], ["M9", 139.500, 56.600], ["M9", 139.500, 61.600], ["M9", 139.500, 66.600], ["M9", 139.500, 106.600], ["M9", 139.500, 111.600], ["M9", 139.500, 116.600], ["M9", 139.500, 156.600], ["M9", 139.500, 161.600], ["M9", 139.500, 166.600], ["M9", 139.500, 206.600], ["M9", 139.500, 211.600], ["M9", 139.500, 216.600], ["M9", 139.500, 256.600], ["M9", 139.500, 261.600], ["M9", 139.500, 266.600], ["M9", 139.500, 306.600], ["M9", 139.500, 311.600], ["M9", 139.500, 316.600], ["M9", 139.500, 356.600], ["M9", 139.500, 361.600], ["M9", 139.500, 366.600], ["M9", 139.500, 406.600], ["M9", 139.500, 411.600], ["M9", 139.500, 416.600], ["M9", 164.500, 31.600], ["M9", 164.500, 36.600], ["M9", 164.500, 41.600], ["M9", 164.500, 81.600], ["M9", 164.500, 86.600], ["M9", 164.500, 91.600], ["M9", 164.500, 131.600], ["M9", 164.500, 136.600], ["M9", 164.500, 141.600], ["M9", 164.500, 181.600], ["M9", 164.500, 186.600], ["M9", 164.500, 191.600], ["M9", 164.500, 231.600], ["M9", 164.500, 236.600], ["M9", 164.500, 241.600], ["M9", 164.500, 281.600], ["M9", 164.500, 286.600], ["M9", 164.500, 291.600], ["M9", 164.500, 331.600], ["M9", 164.500, 336.600], ["M9", 164.500, 341.600], ["M9", 164.500, 381.600], ["M9", 164.500, 386.600], ["M9", 164.500, 391.600], ["M9", 164.500, 431.600], ["M9", 164.500, 436.600], ["M9", 164.500, 440.300], ["M9", 189.500, 6.600], ["M9", 189.500, 11.600], ["M9", 189.500, 16.600], ["M9", 189.500, 56.600], ["M9", 189.500, 61.600], ["M9", 189.500, 66.600], ["M9", 189.500, 106.600], ["M9", 189.500, 111.600], ["M9", 189.500, 116.600], ["M9", 189.500, 156.600], ["M9", 189.500, 161.600], ["M9", 189.500, 166.600], ["M9", 189.500, 206.600], ["M9", 189.500, 211.600], ["M9", 189.500, 216.600], ["M9", 189.500, 256.600], ["M9", 189.500, 261.600], ["M9", 189.500, 266.600], ["M9", 189.500, 306.600], ["M9", 189.500, 311.600], ["M9", 189.500, 316.600], ["M9", 189.500, 356.600], ["M9", 189.500, 361.600], ["M9", 189.500, 366.600], ["M9", 189.500, 406.600], ["M9", 189.500, 411.600], ["M9", 189.500, 416.600], ["M9", 214.500, 31.600], ["M9", 214.500, 36.600], ["M9", 214.500, 41.600], ["M9", 214.500, 81.600], ["M9", 214.500, 86.600], ["M9", 214.500, 91.600], ["M9", 214.500, 131.600], ["M9", 214.500, 136.600], ["M9", 214.500, 141.600], ["M9", 214.500, 181.600], ["M9", 214.500, 186.600], ["M9", 214.500, 191.600], ["M9", 214.500, 231.600], ["M9", 214.500, 236.600], ["M9", 214.500, 241.600], ["M9", 214.500, 281.600], ["M9", 214.500, 286.600], ["M9", 214.500, 291.600], ["M9", 214.500, 331.600], ["M9", 214.500, 336.600], ["M9", 214.500, 341.600], ["M9", 214.500, 381.600], ["M9", 214.500, 386.600], ["M9", 214.500, 391.600], ["M9", 214.500, 431.600], ["M9", 214.500, 436.600], ["M9", 214.500, 440.300], ["M9", 239.500, 6.600], ["M9", 239.500, 11.600], ["M9", 239.500, 16.600], ["M9", 239.500, 56.600], ["M9", 239.500, 61.600], ["M9", 239.500, 66.600], ["M9", 239.500, 106.600], ["M9", 239.500, 111.600], ["M9", 239.500, 116.600], ["M9", 239.500, 156.600], ["M9", 239.500, 161.600], ["M9", 239.500, 166.600], ["M9", 239.500, 206.600], ["M9", 239.500, 211.600], ["M9", 239.500, 216.600], ["M9", 239.500, 256.600], ["M9", 239.500, 261.600], ["M9", 239.500, 266.600], ["M9", 239.500, 306.600], ["M9", 239.500, 311.600], ["M9", 239.500, 316.600], ["M9", 239.500, 356.600], ["M9", 239.500, 361.600], ["M9", 239.500, 366.600], ["M9", 239.500, 406.600], ["M9", 239.500, 411.600], ["M9", 239.500, 416.600], ["M9", 264.500, 31.600], ["M9", 264.500, 36.600], ["M9", 264.500, 41.600], ["M9", 264.500, 81.600], ["M9", 264.500, 86.600], ["M9", 264.500, 91.600], ["M9", 264.500, 131.600], ["M9", 264.500, 136.600], ["M9", 264.500, 141.600], ["M9", 264.500, 181.600], ["M9", 264.500, 186.600], ["M9", 264.500, 191.600], ["M9", 264.500, 231.600], ["M9", 264.500, 236.600], ["M9", 264.500, 241.600], ["M9", 264.500, 281.600], ["M9", 264.500, 286.600], ["M9", 264.500, 291.600], ["M9", 264.500, 331.600], ["M9", 264.500, 336.600], ["M9", 264.500, 341.600], ["M9", 264.500, 381.600], ["M9", 264.500, 386.600], ["M9", 264.500, 391.600], ["M9", 264.500, 431.600], ["M9", 264.500, 436.600], ["M9", 264.500, 440.300], ["M9", 289.500, 6.600], ["M9", 289.500, 11.600], ["M9", 289.500, 16.600], ["M9", 289.500, 56.600], ["M9", 289.500, 61.600], ["M9", 289.500, 66.600], ["M9", 289.500, 106.600], ["M9", 289.500, 111.600], ["M9", 289.500, 116.600], ["M9", 289.500, 156.600], ["M9", 289.500, 161.600], ["M9", 289.500, 166.600], ["M9", 289.500, 206.600], ["M9", 289.500, 211.600], ["M9", 289.500, 216.600], ["M9", 289.500, 256.600], ["M9", 289.500, 261.600], ["M9", 289.500, 266.600], ["M9", 289.500, 306.600], ["M9", 289.500, 311.600], ["M9", 289.500, 316.600], ["M9", 289.500, 356.600], ["M9", 289.500, 361.600], ["M9", 289.500, 366.600], ["M9", 289.500, 406.600], ["M9", 289.500, 411.600], ["M9", 289.500, 416.600], ["M9", 314.500, 31.600], ["M9", 314.500, 36.600], ["M9", 314.500, 41.600], ["M9", 314.500, 81.600], ["M9", 314.500, 86.600], ["M9", 314.500, 91.600], ["M9", 314.500, 131.600], ["M9", 314.500, 136.600], ["M9", 314.500, 141.600], ["M9", 314.500, 181.600], ["M9", 314.500, 186.600], ["M9", 314.500, 191.600], ["M9", 314.500, 231.600], ["M9", 314.500, 236.600], ["M9", 314.500, 241.600], ["M9", 314.500, 281.600], ["M9", 314.500, 286.600], ["M9", 314.500, 291.600], ["M9", 314.500, 331.600], ["M9", 314.500, 336.600], ["M9", 314.500, 341.600], ["M9", 314.500, 381.600], ["M9", 314.500, 386.600], ["M9", 314.500, 391.600], ["M9", 314.500, 431.600], ["M9", 314.500, 436.600], ["M9", 314.500, 440.300], ["M9", 339.500, 6.600], ["M9", 339.500, 11.600], ["M9", 339.500, 16.600], ["M9", 339.500, 56.600], ["M9", 339.500, 61.600], ["M9", 339.500, 66.600], ["M9", 339.500, 106.600], ["M9", 339.500, 111.600], ["M9", 339.500, 116.600], ["M9", 339.500, 156.600], ["M9", 339.500, 161.600], ["M9", 339.500, 166.600], ["M9", 339.500, 206.600], ["M9", 339.500, 211.600], ["M9", 339.500, 216.600], ["M9", 339.500, 256.600], ["M9", 339.500, 261.600], ["M9", 339.500, 266.600], ["M9", 339.500, 306.600], ["M9", 339.500, 311.600], ["M9", 339.500, 316.600], ["M9", 339.500, 356.600], ["M9", 339.500, 361.600], ["M9", 339.500, 366.600], ["M9", 339.500, 406.600], ["M9", 339.500, 411.600], ["M9", 339.500, 416.600], ["M9", 364.500, 31.600], ["M9", 364.500, 36.600], ["M9", 364.500, 41.600], ["M9", 364.500, 81.600], ["M9", 364.500, 86.600], ["M9", 364.500, 91.600], ["M9", 364.500, 131.600], ["M9", 364.500, 136.600], ["M9", 364.500, 141.600], ["M9", 364.500, 181.600], ["M9", 364.500, 186.600], ["M9", 364.500, 191.600], ["M9", 364.500, 231.600], ["M9", 364.500, 236.600], ["M9", 364.500, 241.600], ["M9", 364.500, 281.600], ["M9", 364.500, 286.600], ["M9", 364.500, 291.600], ["M9", 364.500, 331.600], ["M9", 364.500, 336.600], ["M9", 364.500, 341.600], ["M9", 364.500, 381.600], ["M9", 364.500, 386.600], ["M9", 364.500, 391.600], ["M9", 364.500, 431.600], ["M9", 364.500, 436.600], ["M9", 364.500, 440.300], ["M9", 389.500, 6.600], ["M9", 389.500, 11.600], ["M9", 389.500, 16.600], ["M9", 389.500, 56.600], ["M9", 389.500, 61.600], ["M9", 389.500, 66.600], ["M9", 389.500, 106.600], ["M9", 389.500, 111.600], ["M9", 389.500, 116.600], ["M9", 389.500, 156.600], ["M9", 389.500, 161.600], ["M9", 389.500, 166.600], ["M9", 389.500, 206.600], ["M9", 389.500, 211.600], ["M9", 389.500, 216.600], ["M9", 389.500, 256.600], ["M9", 389.500, 261.600], ["M9", 389.500, 266.600], ["M9", 389.500, 306.600], ["M9", 389.500, 311.600], ["M9", 389.500, 316.600], ["M9", 389.500, 356.600], ["M9", 389.500, 361.600], ["M9", 389.500, 366.600], ["M9", 389.500, 406.600], ["M9", 389.500, 411.600], ["M9", 389.500, 416.600], ["M9", 414.500, 31.600], ["M9", 414.500, 36.600], ["M9", 414.500, 41.600], ["M9", 414.500, 81.600], ["M9", 414.500, 86.600], ["M9", 414.500, 91.600], ["M9", 414.500, 131.600], ["M9", 414.500, 136.600], ["M9", 414.500, 141.600], ["M9", 414.500, 181.600], ["M9", 414.500, 186.600], ["M9", 414.500, 191.600], ["M9", 414.500, 231.600], ["M9", 414.500, 236.600], ["M9", 414.500, 241.600], ["M9", 414.500, 281.600], ["M9", 414.500, 286.600], ["M9", 414.500, 291.600], ["M9", 414.500, 331.600], ["M9", 414.500, 336.600], ["M9", 414.500, 341.600], ["M9", 414.500, 381.600], ["M9", 414.500, 386.600], ["M9", 414.500, 391.600], ["M9", 414.500, 431.600], ["M9", 414.500, 436.600], ["M9", 414.500, 440.300], ["M9", 439.500, 6.600], ["M9", 439.500, 11.600], ["M9", 439.500, 16.600], ["M9", 439.500, 56.600], ["M9", 439.500, 61.600], ["M9", 439.500, 66.600], ["M9", 439.500, 106.600], ["M9", 439.500, 111.600], ["M9", 439.500, 116.600], ["M9", 439.500, 156.600], ["M9", 439.500, 161.600], ["M9", 439.500, 166.600], ["M9", 439.500, 206.600], ["M9", 439.500, 211.600], ["M9", 439.500, 216.600], ["M9", 439.500, 256.600], ["M9", 439.500, 261.600], ["M9", 439.500, 266.600], ["M9", 439.500, 306.600], ["M9", 439.500, 311.600], ["M9", 439.500, 316.600], ["M9", 439.500, 356.600], ["M9", 439.500, 361.600], ["M9", 439.500, 366.600], ["M9", 439.500, 406.600], ["M9", 439.500, 411.600], ["M9", 439.500, 416.600]]
