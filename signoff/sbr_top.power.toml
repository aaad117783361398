# written by the power grid step from the bumps and the M9 straps under them
[power]
sources.VDD = [
  ["M9", 44.550, 31.375],
  ["M9", 44.550, 33.375],
  ["M9", 44.550, 35.375],
  ["M9", 44.550, 37.375],
  ["M9", 44.550, 39.375],
  ["M9", 44.550, 41.375],
  ["M9", 44.550, 43.375],
  ["M9", 44.550, 45.375],
  ["M9", 44.550, 47.375],
  ["M9", 44.550, 81.375],
  ["M9", 44.550, 83.375],
  ["M9", 44.550, 85.375],
  ["M9", 44.550, 87.375],
  ["M9", 44.550, 89.375],
  ["M9", 44.550, 91.375],
  ["M9", 44.550, 93.375],
  ["M9", 44.550, 95.375],
  ["M9", 44.550, 97.375],
  ["M9", 44.550, 131.375],
  ["M9", 44.550, 133.375],
  ["M9", 44.550, 135.375],
  ["M9", 44.550, 137.375],
  ["M9", 44.550, 139.375],
  ["M9", 44.550, 141.375],
  ["M9", 44.550, 143.375],
  ["M9", 44.550, 145.375],
  ["M9", 44.550, 147.375],
  ["M9", 44.550, 181.375],
  ["M9", 44.550, 183.375],
  ["M9", 44.550, 185.375],
  ["M9", 44.550, 187.375],
  ["M9", 44.550, 189.375],
  ["M9", 44.550, 191.375],
  ["M9", 44.550, 193.375],
  ["M9", 44.550, 195.375],
  ["M9", 44.550, 197.375],
  ["M9", 44.550, 231.375],
  ["M9", 44.550, 233.375],
  ["M9", 44.550, 235.375],
  ["M9", 44.550, 237.375],
  ["M9", 44.550, 239.375],
  ["M9", 44.550, 241.375],
  ["M9", 44.550, 243.375],
  ["M9", 44.550, 245.375],
  ["M9", 44.550, 247.375],
  ["M9", 44.550, 281.375],
  ["M9", 44.550, 283.375],
  ["M9", 44.550, 285.375],
  ["M9", 44.550, 287.375],
  ["M9", 44.550, 289.375],
  ["M9", 44.550, 291.375],
  ["M9", 44.550, 293.375],
  ["M9", 44.550, 295.375],
  ["M9", 44.550, 297.375],
  ["M9", 94.550, 31.375],
  ["M9", 94.550, 33.375],
  ["M9", 94.550, 35.375],
  ["M9", 94.550, 37.375],
  ["M9", 94.550, 39.375],
  ["M9", 94.550, 41.375],
  ["M9", 94.550, 43.375],
  ["M9", 94.550, 45.375],
  ["M9", 94.550, 47.375],
  ["M9", 94.550, 81.375],
  ["M9", 94.550, 83.375],
  ["M9", 94.550, 85.375],
  ["M9", 94.550, 87.375],
  ["M9", 94.550, 89.375],
  ["M9", 94.550, 91.375],
  ["M9", 94.550, 93.375],
  ["M9", 94.550, 95.375],
  ["M9", 94.550, 97.375],
  ["M9", 94.550, 131.375],
  ["M9", 94.550, 133.375],
  ["M9", 94.550, 135.375],
  ["M9", 94.550, 137.375],
  ["M9", 94.550, 139.375],
  ["M9", 94.550, 141.375],
  ["M9", 94.550, 143.375],
  ["M9", 94.550, 145.375],
  ["M9", 94.550, 147.375],
  ["M9", 94.550, 181.375],
  ["M9", 94.550, 183.375],
  ["M9", 94.550, 185.375],
  ["M9", 94.550, 187.375],
  ["M9", 94.550, 189.375],
  ["M9", 94.550, 191.375],
  ["M9", 94.550, 193.375],
  ["M9", 94.550, 195.375],
  ["M9", 94.550, 197.375],
  ["M9", 94.550, 231.375],
  ["M9", 94.550, 233.375],
  ["M9", 94.550, 235.375],
  ["M9", 94.550, 237.375],
  ["M9", 94.550, 239.375],
  ["M9", 94.550, 241.375],
  ["M9", 94.550, 243.375],
  ["M9", 94.550, 245.375],
  ["M9", 94.550, 247.375],
  ["M9", 94.550, 281.375],
  ["M9", 94.550, 283.375],
  ["M9", 94.550, 285.375],
  ["M9", 94.550, 287.375],
  ["M9", 94.550, 289.375],
  ["M9", 94.550, 291.375],
  ["M9", 94.550, 293.375],
  ["M9", 94.550, 295.375],
  ["M9", 94.550, 297.375],
  ["M9", 144.550, 31.375],
  ["M9", 144.550, 33.375],
  ["M9", 144.550, 35.375],
  ["M9", 144.550, 37.375],
  ["M9", 144.550, 39.375],
  ["M9", 144.550, 41.375],
  ["M9", 144.550, 43.375],
  ["M9", 144.550, 45.375],
  ["M9", 144.550, 47.375],
  ["M9", 144.550, 81.375],
  ["M9", 144.550, 83.375],
  ["M9", 144.550, 85.375],
  ["M9", 144.550, 87.375],
  ["M9", 144.550, 89.375],
  ["M9", 144.550, 91.375],
  ["M9", 144.550, 93.375],
  ["M9", 144.550, 95.375],
  ["M9", 144.550, 97.375],
  ["M9", 144.550, 131.375],
  ["M9", 144.550, 133.375],
  ["M9", 144.550, 135.375],
  ["M9", 144.550, 137.375],
  ["M9", 144.550, 139.375],
  ["M9", 144.550, 141.375],
  ["M9", 144.550, 143.375],
  ["M9", 144.550, 145.375],
  ["M9", 144.550, 147.375],
  ["M9", 144.550, 181.375],
  ["M9", 144.550, 183.375],
  ["M9", 144.550, 185.375],
  ["M9", 144.550, 187.375],
  ["M9", 144.550, 189.375],
  ["M9", 144.550, 191.375],
  ["M9", 144.550, 193.375],
  ["M9", 144.550, 195.375],
  ["M9", 144.550, 197.375],
  ["M9", 144.550, 231.375],
  ["M9", 144.550, 233.375],
  ["M9", 144.550, 235.375],
  ["M9", 144.550, 237.375],
  ["M9", 144.550, 239.375],
  ["M9", 144.550, 241.375],
  ["M9", 144.550, 243.375],
  ["M9", 144.550, 245.375],
  ["M9", 144.550, 247.375],
  ["M9", 144.550, 281.375],
  ["M9", 144.550, 283.375],
  ["M9", 144.550, 285.375],
  ["M9", 144.550, 287.375],
  ["M9", 144.550, 289.375],
  ["M9", 144.550, 291.375],
  ["M9", 144.550, 293.375],
  ["M9", 144.550, 295.375],
  ["M9", 144.550, 297.375],
  ["M9", 194.550, 31.375],
  ["M9", 194.550, 33.375],
  ["M9", 194.550, 35.375],
  ["M9", 194.550, 37.375],
  ["M9", 194.550, 39.375],
  ["M9", 194.550, 41.375],
  ["M9", 194.550, 43.375],
  ["M9", 194.550, 45.375],
  ["M9", 194.550, 47.375],
  ["M9", 194.550, 81.375],
  ["M9", 194.550, 83.375],
  ["M9", 194.550, 85.375],
  ["M9", 194.550, 87.375],
  ["M9", 194.550, 89.375],
  ["M9", 194.550, 91.375],
  ["M9", 194.550, 93.375],
  ["M9", 194.550, 95.375],
  ["M9", 194.550, 97.375],
  ["M9", 194.550, 131.375],
  ["M9", 194.550, 133.375],
  ["M9", 194.550, 135.375],
  ["M9", 194.550, 137.375],
  ["M9", 194.550, 139.375],
  ["M9", 194.550, 141.375],
  ["M9", 194.550, 143.375],
  ["M9", 194.550, 145.375],
  ["M9", 194.550, 147.375],
  ["M9", 194.550, 181.375],
  ["M9", 194.550, 183.375],
  ["M9", 194.550, 185.375],
  ["M9", 194.550, 187.375],
  ["M9", 194.550, 189.375],
  ["M9", 194.550, 191.375],
  ["M9", 194.550, 193.375],
  ["M9", 194.550, 195.375],
  ["M9", 194.550, 197.375],
  ["M9", 194.550, 231.375],
  ["M9", 194.550, 233.375],
  ["M9", 194.550, 235.375],
  ["M9", 194.550, 237.375],
  ["M9", 194.550, 239.375],
  ["M9", 194.550, 241.375],
  ["M9", 194.550, 243.375],
  ["M9", 194.550, 245.375],
  ["M9", 194.550, 247.375],
  ["M9", 194.550, 281.375],
  ["M9", 194.550, 283.375],
  ["M9", 194.550, 285.375],
  ["M9", 194.550, 287.375],
  ["M9", 194.550, 289.375],
  ["M9", 194.550, 291.375],
  ["M9", 194.550, 293.375],
  ["M9", 194.550, 295.375],
  ["M9", 194.550, 297.375],
  ["M9", 244.550, 31.375],
  ["M9", 244.550, 33.375],
  ["M9", 244.550, 35.375],
  ["M9", 244.550, 37.375],
  ["M9", 244.550, 39.375],
  ["M9", 244.550, 41.375],
  ["M9", 244.550, 43.375],
  ["M9", 244.550, 45.375],
  ["M9", 244.550, 47.375],
  ["M9", 244.550, 81.375],
  ["M9", 244.550, 83.375],
  ["M9", 244.550, 85.375],
  ["M9", 244.550, 87.375],
  ["M9", 244.550, 89.375],
  ["M9", 244.550, 91.375],
  ["M9", 244.550, 93.375],
  ["M9", 244.550, 95.375],
  ["M9", 244.550, 97.375],
  ["M9", 244.550, 131.375],
  ["M9", 244.550, 133.375],
  ["M9", 244.550, 135.375],
  ["M9", 244.550, 137.375],
  ["M9", 244.550, 139.375],
  ["M9", 244.550, 141.375],
  ["M9", 244.550, 143.375],
  ["M9", 244.550, 145.375],
  ["M9", 244.550, 147.375],
  ["M9", 244.550, 181.375],
  ["M9", 244.550, 183.375],
  ["M9", 244.550, 185.375],
  ["M9", 244.550, 187.375],
  ["M9", 244.550, 189.375],
  ["M9", 244.550, 191.375],
  ["M9", 244.550, 193.375],
  ["M9", 244.550, 195.375],
  ["M9", 244.550, 197.375],
  ["M9", 244.550, 231.375],
  ["M9", 244.550, 233.375],
  ["M9", 244.550, 235.375],
  ["M9", 244.550, 237.375],
  ["M9", 244.550, 239.375],
  ["M9", 244.550, 241.375],
  ["M9", 244.550, 243.375],
  ["M9", 244.550, 245.375],
  ["M9", 244.550, 247.375],
  ["M9", 244.550, 281.375],
  ["M9", 244.550, 283.375],
  ["M9", 244.550, 285.375],
  ["M9", 244.550, 287.375],
  ["M9", 244.550, 289.375],
  ["M9", 244.550, 291.375],
  ["M9", 244.550, 293.375],
  ["M9", 244.550, 295.375],
  ["M9", 244.550, 297.375],
  ["M9", 294.550, 31.375],
  ["M9", 294.550, 33.375],
  ["M9", 294.550, 35.375],
  ["M9", 294.550, 37.375],
  ["M9", 294.550, 39.375],
  ["M9", 294.550, 41.375],
  ["M9", 294.550, 43.375],
  ["M9", 294.550, 45.375],
  ["M9", 294.550, 47.375],
  ["M9", 294.550, 81.375],
  ["M9", 294.550, 83.375],
  ["M9", 294.550, 85.375],
  ["M9", 294.550, 87.375],
  ["M9", 294.550, 89.375],
  ["M9", 294.550, 91.375],
  ["M9", 294.550, 93.375],
  ["M9", 294.550, 95.375],
  ["M9", 294.550, 97.375],
  ["M9", 294.550, 131.375],
  ["M9", 294.550, 133.375],
  ["M9", 294.550, 135.375],
  ["M9", 294.550, 137.375],
  ["M9", 294.550, 139.375],
  ["M9", 294.550, 141.375],
  ["M9", 294.550, 143.375],
  ["M9", 294.550, 145.375],
  ["M9", 294.550, 147.375],
  ["M9", 294.550, 181.375],
  ["M9", 294.550, 183.375],
  ["M9", 294.550, 185.375],
  ["M9", 294.550, 187.375],
  ["M9", 294.550, 189.375],
  ["M9", 294.550, 191.375],
  ["M9", 294.550, 193.375],
  ["M9", 294.550, 195.375],
  ["M9", 294.550, 197.375],
  ["M9", 294.550, 231.375],
  ["M9", 294.550, 233.375],
  ["M9", 294.550, 235.375],
  ["M9", 294.550, 237.375],
  ["M9", 294.550, 239.375],
  ["M9", 294.550, 241.375],
  ["M9", 294.550, 243.375],
  ["M9", 294.550, 245.375],
  ["M9", 294.550, 247.375],
  ["M9", 294.550, 281.375],
  ["M9", 294.550, 283.375],
  ["M9", 294.550, 285.375],
  ["M9", 294.550, 287.375],
  ["M9", 294.550, 289.375],
  ["M9", 294.550, 291.375],
  ["M9", 294.550, 293.375],
  ["M9", 294.550, 295.375],
  ["M9", 294.550, 297.375],
  ["M9", 344.550, 31.375],
  ["M9", 344.550, 33.375],
  ["M9", 344.550, 35.375],
  ["M9", 344.550, 37.375],
  ["M9", 344.550, 39.375],
  ["M9", 344.550, 41.375],
  ["M9", 344.550, 43.375],
  ["M9", 344.550, 45.375],
  ["M9", 344.550, 47.375],
  ["M9", 344.550, 81.375],
  ["M9", 344.550, 83.375],
  ["M9", 344.550, 85.375],
  ["M9", 344.550, 87.375],
  ["M9", 344.550, 89.375],
  ["M9", 344.550, 91.375],
  ["M9", 344.550, 93.375],
  ["M9", 344.550, 95.375],
  ["M9", 344.550, 97.375],
  ["M9", 344.550, 131.375],
  ["M9", 344.550, 133.375],
  ["M9", 344.550, 135.375],
  ["M9", 344.550, 137.375],
  ["M9", 344.550, 139.375],
  ["M9", 344.550, 141.375],
  ["M9", 344.550, 143.375],
  ["M9", 344.550, 145.375],
  ["M9", 344.550, 147.375],
  ["M9", 344.550, 181.375],
  ["M9", 344.550, 183.375],
  ["M9", 344.550, 185.375],
  ["M9", 344.550, 187.375],
  ["M9", 344.550, 189.375],
  ["M9", 344.550, 191.375],
  ["M9", 344.550, 193.375],
  ["M9", 344.550, 195.375],
  ["M9", 344.550, 197.375],
  ["M9", 344.550, 231.375],
  ["M9", 344.550, 233.375],
  ["M9", 344.550, 235.375],
  ["M9", 344.550, 237.375],
  ["M9", 344.550, 239.375],
  ["M9", 344.550, 241.375],
  ["M9", 344.550, 243.375],
  ["M9", 344.550, 245.375],
  ["M9", 344.550, 247.375],
  ["M9", 344.550, 281.375],
  ["M9", 344.550, 283.375],
  ["M9", 344.550, 285.375],
  ["M9", 344.550, 287.375],
  ["M9", 344.550, 289.375],
  ["M9", 344.550, 291.375],
  ["M9", 344.550, 293.375],
  ["M9", 344.550, 295.375],
  ["M9", 344.550, 297.375],
  ["M9", 394.550, 31.375],
  ["M9", 394.550, 33.375],
  ["M9", 394.550, 35.375],
  ["M9", 394.550, 37.375],
  ["M9", 394.550, 39.375],
  ["M9", 394.550, 41.375],
  ["M9", 394.550, 43.375],
  ["M9", 394.550, 45.375],
  ["M9", 394.550, 47.375],
  ["M9", 394.550, 81.375],
  ["M9", 394.550, 83.375],
  ["M9", 394.550, 85.375],
  ["M9", 394.550, 87.375],
  ["M9", 394.550, 89.375],
  ["M9", 394.550, 91.375],
  ["M9", 394.550, 93.375],
  ["M9", 394.550, 95.375],
  ["M9", 394.550, 97.375],
  ["M9", 394.550, 131.375],
  ["M9", 394.550, 133.375],
  ["M9", 394.550, 135.375],
  ["M9", 394.550, 137.375],
  ["M9", 394.550, 139.375],
  ["M9", 394.550, 141.375],
  ["M9", 394.550, 143.375],
  ["M9", 394.550, 145.375],
  ["M9", 394.550, 147.375],
  ["M9", 394.550, 181.375],
  ["M9", 394.550, 183.375],
  ["M9", 394.550, 185.375],
  ["M9", 394.550, 187.375],
  ["M9", 394.550, 189.375],
  ["M9", 394.550, 191.375],
  ["M9", 394.550, 193.375],
  ["M9", 394.550, 195.375],
  ["M9", 394.550, 197.375],
  ["M9", 394.550, 231.375],
  ["M9", 394.550, 233.375],
  ["M9", 394.550, 235.375],
  ["M9", 394.550, 237.375],
  ["M9", 394.550, 239.375],
  ["M9", 394.550, 241.375],
  ["M9", 394.550, 243.375],
  ["M9", 394.550, 245.375],
  ["M9", 394.550, 247.375],
  ["M9", 394.550, 281.375],
  ["M9", 394.550, 283.375],
  ["M9", 394.550, 285.375],
  ["M9", 394.550, 287.375],
  ["M9", 394.550, 289.375],
  ["M9", 394.550, 291.375],
  ["M9", 394.550, 293.375],
  ["M9", 394.550, 295.375],
  ["M9", 394.550, 297.375],
  ["M9", 444.550, 31.375],
  ["M9", 444.550, 33.375],
  ["M9", 444.550, 35.375],
  ["M9", 444.550, 37.375],
  ["M9", 444.550, 39.375],
  ["M9", 444.550, 41.375],
  ["M9", 444.550, 43.375],
  ["M9", 444.550, 45.375],
  ["M9", 444.550, 47.375],
  ["M9", 444.550, 81.375],
  ["M9", 444.550, 83.375],
  ["M9", 444.550, 85.375],
  ["M9", 444.550, 87.375],
  ["M9", 444.550, 89.375],
  ["M9", 444.550, 91.375],
  ["M9", 444.550, 93.375],
  ["M9", 444.550, 95.375],
  ["M9", 444.550, 97.375],
  ["M9", 444.550, 131.375],
  ["M9", 444.550, 133.375],
  ["M9", 444.550, 135.375],
  ["M9", 444.550, 137.375],
  ["M9", 444.550, 139.375],
  ["M9", 444.550, 141.375],
  ["M9", 444.550, 143.375],
  ["M9", 444.550, 145.375],
  ["M9", 444.550, 147.375],
  ["M9", 444.550, 181.375],
  ["M9", 444.550, 183.375],
  ["M9", 444.550, 185.375],
  ["M9", 444.550, 187.375],
  ["M9", 444.550, 189.375],
  ["M9", 444.550, 191.375],
  ["M9", 444.550, 193.375],
  ["M9", 444.550, 195.375],
  ["M9", 444.550, 197.375],
  ["M9", 444.550, 231.375],
  ["M9", 444.550, 233.375],
  ["M9", 444.550, 235.375],
  ["M9", 444.550, 237.375],
  ["M9", 444.550, 239.375],
  ["M9", 444.550, 241.375],
  ["M9", 444.550, 243.375],
  ["M9", 444.550, 245.375],
  ["M9", 444.550, 247.375],
  ["M9", 444.550, 281.375],
  ["M9", 444.550, 283.375],
  ["M9", 444.550, 285.375],
  ["M9", 444.550, 287.375],
  ["M9", 444.550, 289.375],
  ["M9", 444.550, 291.375],
  ["M9", 444.550, 293.375],
  ["M9", 444.550, 295.375],
  ["M9", 444.550, 297.375],
  ["M9", 494.550, 31.375],
  ["M9", 494.550, 33.375],
  ["M9", 494.550, 35.375],
  ["M9", 494.550, 37.375],
  ["M9", 494.550, 39.375],
  ["M9", 494.550, 41.375],
  ["M9", 494.550, 43.375],
  ["M9", 494.550, 45.375],
  ["M9", 494.550, 47.375],
  ["M9", 494.550, 81.375],
  ["M9", 494.550, 83.375],
  ["M9", 494.550, 85.375],
  ["M9", 494.550, 87.375],
  ["M9", 494.550, 89.375],
  ["M9", 494.550, 91.375],
  ["M9", 494.550, 93.375],
  ["M9", 494.550, 95.375],
  ["M9", 494.550, 97.375],
  ["M9", 494.550, 131.375],
  ["M9", 494.550, 133.375],
  ["M9", 494.550, 135.375],
  ["M9", 494.550, 137.375],
  ["M9", 494.550, 139.375],
  ["M9", 494.550, 141.375],
  ["M9", 494.550, 143.375],
  ["M9", 494.550, 145.375],
  ["M9", 494.550, 147.375],
  ["M9", 494.550, 181.375],
  ["M9", 494.550, 183.375],
  ["M9", 494.550, 185.375],
  ["M9", 494.550, 187.375],
  ["M9", 494.550, 189.375],
  ["M9", 494.550, 191.375],
  ["M9", 494.550, 193.375],
  ["M9", 494.550, 195.375],
  ["M9", 494.550, 197.375],
  ["M9", 494.550, 231.375],
  ["M9", 494.550, 233.375],
  ["M9", 494.550, 235.375],
  ["M9", 494.550, 237.375],
  ["M9", 494.550, 239.375],
  ["M9", 494.550, 241.375],
  ["M9", 494.550, 243.375],
  ["M9", 494.550, 245.375],
  ["M9", 494.550, 247.375],
  ["M9", 494.550, 281.375],
  ["M9", 494.550, 283.375],
  ["M9", 494.550, 285.375],
  ["M9", 494.550, 287.375],
  ["M9", 494.550, 289.375],
  ["M9", 494.550, 291.375],
  ["M9", 494.550, 293.375],
  ["M9", 494.550, 295.375],
  ["M9", 494.550, 297.375],
  ["M9", 544.550, 31.375],
  ["M9", 544.550, 33.375],
  ["M9", 544.550, 35.375],
  ["M9", 544.550, 37.375],
  ["M9", 544.550, 39.375],
  ["M9", 544.550, 41.375],
  ["M9", 544.550, 43.375],
  ["M9", 544.550, 45.375],
  ["M9", 544.550, 47.375],
  ["M9", 544.550, 81.375],
  ["M9", 544.550, 83.375],
  ["M9", 544.550, 85.375],
  ["M9", 544.550, 87.375],
  ["M9", 544.550, 89.375],
  ["M9", 544.550, 91.375],
  ["M9", 544.550, 93.375],
  ["M9", 544.550, 95.375],
  ["M9", 544.550, 97.375],
  ["M9", 544.550, 131.375],
  ["M9", 544.550, 133.375],
  ["M9", 544.550, 135.375],
  ["M9", 544.550, 137.375],
  ["M9", 544.550, 139.375],
  ["M9", 544.550, 141.375],
  ["M9", 544.550, 143.375],
  ["M9", 544.550, 145.375],
  ["M9", 544.550, 147.375],
  ["M9", 544.550, 181.375],
  ["M9", 544.550, 183.375],
  ["M9", 544.550, 185.375],
  ["M9", 544.550, 187.375],
  ["M9", 544.550, 189.375],
  ["M9", 544.550, 191.375],
  ["M9", 544.550, 193.375],
  ["M9", 544.550, 195.375],
  ["M9", 544.550, 197.375],
  ["M9", 544.550, 231.375],
  ["M9", 544.550, 233.375],
  ["M9", 544.550, 235.375],
  ["M9", 544.550, 237.375],
  ["M9", 544.550, 239.375],
  ["M9", 544.550, 241.375],
  ["M9", 544.550, 243.375],
  ["M9", 544.550, 245.375],
  ["M9", 544.550, 247.375],
  ["M9", 544.550, 281.375],
  ["M9", 544.550, 283.375],
  ["M9", 544.550, 285.375],
  ["M9", 544.550, 287.375],
  ["M9", 544.550, 289.375],
  ["M9", 544.550, 291.375],
  ["M9", 544.550, 293.375],
  ["M9", 544.550, 295.375],
  ["M9", 544.550, 297.375],
  ["M9", 594.550, 31.375],
  ["M9", 594.550, 33.375],
  ["M9", 594.550, 35.375],
  ["M9", 594.550, 37.375],
  ["M9", 594.550, 39.375],
  ["M9", 594.550, 41.375],
  ["M9", 594.550, 43.375],
  ["M9", 594.550, 45.375],
  ["M9", 594.550, 47.375],
  ["M9", 594.550, 81.375],
  ["M9", 594.550, 83.375],
  ["M9", 594.550, 85.375],
  ["M9", 594.550, 87.375],
  ["M9", 594.550, 89.375],
  ["M9", 594.550, 91.375],
  ["M9", 594.550, 93.375],
  ["M9", 594.550, 95.375],
  ["M9", 594.550, 97.375],
  ["M9", 594.550, 131.375],
  ["M9", 594.550, 133.375],
  ["M9", 594.550, 135.375],
  ["M9", 594.550, 137.375],
  ["M9", 594.550, 139.375],
  ["M9", 594.550, 141.375],
  ["M9", 594.550, 143.375],
  ["M9", 594.550, 145.375],
  ["M9", 594.550, 147.375],
  ["M9", 594.550, 181.375],
  ["M9", 594.550, 183.375],
  ["M9", 594.550, 185.375],
  ["M9", 594.550, 187.375],
  ["M9", 594.550, 189.375],
  ["M9", 594.550, 191.375],
  ["M9", 594.550, 193.375],
  ["M9", 594.550, 195.375],
  ["M9", 594.550, 197.375],
  ["M9", 594.550, 231.375],
  ["M9", 594.550, 233.375],
  ["M9", 594.550, 235.375],
  ["M9", 594.550, 237.375],
  ["M9", 594.550, 239.375],
  ["M9", 594.550, 241.375],
  ["M9", 594.550, 243.375],
  ["M9", 594.550, 245.375],
  ["M9", 594.550, 247.375],
  ["M9", 594.550, 281.375],
  ["M9", 594.550, 283.375],
  ["M9", 594.550, 285.375],
  ["M9", 594.550, 287.375],
  ["M9", 594.550, 289.375],
  ["M9", 594.550, 291.375],
  ["M9", 594.550, 293.375],
  ["M9", 594.550, 295.375],
  ["M9", 594.550, 297.375],
  ["M9", 644.550, 31.375],
  ["M9", 644.550, 33.375],
  ["M9", 644.550, 35.375],
  ["M9", 644.550, 37.375],
  ["M9", 644.550, 39.375],
  ["M9", 644.550, 41.375],
  ["M9", 644.550, 43.375],
  ["M9", 644.550, 45.375],
  ["M9", 644.550, 47.375],
  ["M9", 644.550, 81.375],
  ["M9", 644.550, 83.375],
  ["M9", 644.550, 85.375],
  ["M9", 644.550, 87.375],
  ["M9", 644.550, 89.375],
  ["M9", 644.550, 91.375],
  ["M9", 644.550, 93.375],
  ["M9", 644.550, 95.375],
  ["M9", 644.550, 97.375],
  ["M9", 644.550, 131.375],
  ["M9", 644.550, 133.375],
  ["M9", 644.550, 135.375],
  ["M9", 644.550, 137.375],
  ["M9", 644.550, 139.375],
  ["M9", 644.550, 141.375],
  ["M9", 644.550, 143.375],
  ["M9", 644.550, 145.375],
  ["M9", 644.550, 147.375],
  ["M9", 644.550, 181.375],
  ["M9", 644.550, 183.375],
  ["M9", 644.550, 185.375],
  ["M9", 644.550, 187.375],
  ["M9", 644.550, 189.375],
  ["M9", 644.550, 191.375],
  ["M9", 644.550, 193.375],
  ["M9", 644.550, 195.375],
  ["M9", 644.550, 197.375],
  ["M9", 644.550, 231.375],
  ["M9", 644.550, 233.375],
  ["M9", 644.550, 235.375],
  ["M9", 644.550, 237.375],
  ["M9", 644.550, 239.375],
  ["M9", 644.550, 241.375],
  ["M9", 644.550, 243.375],
  ["M9", 644.550, 245.375],
  ["M9", 644.550, 247.375],
  ["M9", 644.550, 281.375],
  ["M9", 644.550, 283.375],
  ["M9", 644.550, 285.375],
  ["M9", 644.550, 287.375],
  ["M9", 644.550, 289.375],
  ["M9", 644.550, 291.375],
  ["M9", 644.550, 293.375],
  ["M9", 644.550, 295.375],
  ["M9", 644.550, 297.375],
  ["M9", 694.550, 31.375],
  ["M9", 694.550, 33.375],
  ["M9", 694.550, 35.375],
  ["M9", 694.550, 37.375],
  ["M9", 694.550, 39.375],
  ["M9", 694.550, 41.375],
  ["M9", 694.550, 43.375],
  ["M9", 694.550, 45.375],
  ["M9", 694.550, 47.375],
  ["M9", 694.550, 81.375],
  ["M9", 694.550, 83.375],
  ["M9", 694.550, 85.375],
  ["M9", 694.550, 87.375],
  ["M9", 694.550, 89.375],
  ["M9", 694.550, 91.375],
  ["M9", 694.550, 93.375],
  ["M9", 694.550, 95.375],
  ["M9", 694.550, 97.375],
  ["M9", 694.550, 131.375],
  ["M9", 694.550, 133.375],
  ["M9", 694.550, 135.375],
  ["M9", 694.550, 137.375],
  ["M9", 694.550, 139.375],
  ["M9", 694.550, 141.375],
  ["M9", 694.550, 143.375],
  ["M9", 694.550, 145.375],
  ["M9", 694.550, 147.375],
  ["M9", 694.550, 181.375],
  ["M9", 694.550, 183.375],
  ["M9", 694.550, 185.375],
  ["M9", 694.550, 187.375],
  ["M9", 694.550, 189.375],
  ["M9", 694.550, 191.375],
  ["M9", 694.550, 193.375],
  ["M9", 694.550, 195.375],
  ["M9", 694.550, 197.375],
  ["M9", 694.550, 231.375],
  ["M9", 694.550, 233.375],
  ["M9", 694.550, 235.375],
  ["M9", 694.550, 237.375],
  ["M9", 694.550, 239.375],
  ["M9", 694.550, 241.375],
  ["M9", 694.550, 243.375],
  ["M9", 694.550, 245.375],
  ["M9", 694.550, 247.375],
  ["M9", 694.550, 281.375],
  ["M9", 694.550, 283.375],
  ["M9", 694.550, 285.375],
  ["M9", 694.550, 287.375],
  ["M9", 694.550, 289.375],
  ["M9", 694.550, 291.375],
  ["M9", 694.550, 293.375],
  ["M9", 694.550, 295.375],
  ["M9", 694.550, 297.375],
  ["M9", 744.550, 31.375],
  ["M9", 744.550, 33.375],
  ["M9", 744.550, 35.375],
  ["M9", 744.550, 37.375],
  ["M9", 744.550, 39.375],
  ["M9", 744.550, 41.375],
  ["M9", 744.550, 43.375],
  ["M9", 744.550, 45.375],
  ["M9", 744.550, 47.375],
  ["M9", 744.550, 81.375],
  ["M9", 744.550, 83.375],
  ["M9", 744.550, 85.375],
  ["M9", 744.550, 87.375],
  ["M9", 744.550, 89.375],
  ["M9", 744.550, 91.375],
  ["M9", 744.550, 93.375],
  ["M9", 744.550, 95.375],
  ["M9", 744.550, 97.375],
  ["M9", 744.550, 131.375],
  ["M9", 744.550, 133.375],
  ["M9", 744.550, 135.375],
  ["M9", 744.550, 137.375],
  ["M9", 744.550, 139.375],
  ["M9", 744.550, 141.375],
  ["M9", 744.550, 143.375],
  ["M9", 744.550, 145.375],
  ["M9", 744.550, 147.375],
  ["M9", 744.550, 181.375],
  ["M9", 744.550, 183.375],
  ["M9", 744.550, 185.375],
  ["M9", 744.550, 187.375],
  ["M9", 744.550, 189.375],
  ["M9", 744.550, 191.375],
  ["M9", 744.550, 193.375],
  ["M9", 744.550, 195.375],
  ["M9", 744.550, 197.375],
  ["M9", 744.550, 231.375],
  ["M9", 744.550, 233.375],
  ["M9", 744.550, 235.375],
  ["M9", 744.550, 237.375],
  ["M9", 744.550, 239.375],
  ["M9", 744.550, 241.375],
  ["M9", 744.550, 243.375],
  ["M9", 744.550, 245.375],
  ["M9", 744.550, 247.375],
  ["M9", 744.550, 281.375],
  ["M9", 744.550, 283.375],
  ["M9", 744.550, 285.375],
  ["M9", 744.550, 287.375],
  ["M9", 744.550, 289.375],
  ["M9", 744.550, 291.375],
  ["M9", 744.550, 293.375],
  ["M9", 744.550, 295.375],
  ["M9", 744.550, 297.375]
]
sources.VSS = [
  ["M9", 19.550, 6.375],
  ["M9", 19.550, 8.375],
  ["M9", 19.550, 10.375],
  ["M9", 19.550, 12.375],
  ["M9", 19.550, 14.375],
  ["M9", 19.550, 16.375],
  ["M9", 19.550, 18.375],
  ["M9", 19.550, 20.375],
  ["M9", 19.550, 22.375],
  ["M9", 19.550, 56.375],
  ["M9", 19.550, 58.375],
  ["M9", 19.550, 60.375],
  ["M9", 19.550, 62.375],
  ["M9", 19.550, 64.375],
  ["M9", 19.550, 66.375],
  ["M9", 19.550, 68.375],
  ["M9", 19.550, 70.375],
  ["M9", 19.550, 72.375],
  ["M9", 19.550, 106.375],
  ["M9", 19.550, 108.375],
  ["M9", 19.550, 110.375],
  ["M9", 19.550, 112.375],
  ["M9", 19.550, 114.375],
  ["M9", 19.550, 116.375],
  ["M9", 19.550, 118.375],
  ["M9", 19.550, 120.375],
  ["M9", 19.550, 122.375],
  ["M9", 19.550, 156.375],
  ["M9", 19.550, 158.375],
  ["M9", 19.550, 160.375],
  ["M9", 19.550, 162.375],
  ["M9", 19.550, 164.375],
  ["M9", 19.550, 166.375],
  ["M9", 19.550, 168.375],
  ["M9", 19.550, 170.375],
  ["M9", 19.550, 172.375],
  ["M9", 19.550, 206.375],
  ["M9", 19.550, 208.375],
  ["M9", 19.550, 210.375],
  ["M9", 19.550, 212.375],
  ["M9", 19.550, 214.375],
  ["M9", 19.550, 216.375],
  ["M9", 19.550, 218.375],
  ["M9", 19.550, 220.375],
  ["M9", 19.550, 222.375],
  ["M9", 19.550, 256.375],
  ["M9", 19.550, 258.375],
  ["M9", 19.550, 260.375],
  ["M9", 19.550, 262.375],
  ["M9", 19.550, 264.375],
  ["M9", 19.550, 266.375],
  ["M9", 19.550, 268.375],
  ["M9", 19.550, 270.375],
  ["M9", 19.550, 272.375],
  ["M9", 69.550, 6.375],
  ["M9", 69.550, 8.375],
  ["M9", 69.550, 10.375],
  ["M9", 69.550, 12.375],
  ["M9", 69.550, 14.375],
  ["M9", 69.550, 16.375],
  ["M9", 69.550, 18.375],
  ["M9", 69.550, 20.375],
  ["M9", 69.550, 22.375],
  ["M9", 69.550, 56.375],
  ["M9", 69.550, 58.375],
  ["M9", 69.550, 60.375],
  ["M9", 69.550, 62.375],
  ["M9", 69.550, 64.375],
  ["M9", 69.550, 66.375],
  ["M9", 69.550, 68.375],
  ["M9", 69.550, 70.375],
  ["M9", 69.550, 72.375],
  ["M9", 69.550, 106.375],
  ["M9", 69.550, 108.375],
  ["M9", 69.550, 110.375],
  ["M9", 69.550, 112.375],
  ["M9", 69.550, 114.375],
  ["M9", 69.550, 116.375],
  ["M9", 69.550, 118.375],
  ["M9", 69.550, 120.375],
  ["M9", 69.550, 122.375],
  ["M9", 69.550, 156.375],
  ["M9", 69.550, 158.375],
  ["M9", 69.550, 160.375],
  ["M9", 69.550, 162.375],
  ["M9", 69.550, 164.375],
  ["M9", 69.550, 166.375],
  ["M9", 69.550, 168.375],
  ["M9", 69.550, 170.375],
  ["M9", 69.550, 172.375],
  ["M9", 69.550, 206.375],
  ["M9", 69.550, 208.375],
  ["M9", 69.550, 210.375],
  ["M9", 69.550, 212.375],
  ["M9", 69.550, 214.375],
  ["M9", 69.550, 216.375],
  ["M9", 69.550, 218.375],
  ["M9", 69.550, 220.375],
  ["M9", 69.550, 222.375],
  ["M9", 69.550, 256.375],
  ["M9", 69.550, 258.375],
  ["M9", 69.550, 260.375],
  ["M9", 69.550, 262.375],
  ["M9", 69.550, 264.375],
  ["M9", 69.550, 266.375],
  ["M9", 69.550, 268.375],
  ["M9", 69.550, 270.375],
  ["M9", 69.550, 272.375],
  ["M9", 119.550, 6.375],
  ["M9", 119.550, 8.375],
  ["M9", 119.550, 10.375],
  ["M9", 119.550, 12.375],
  ["M9", 119.550, 14.375],
  ["M9", 119.550, 16.375],
  ["M9", 119.550, 18.375],
  ["M9", 119.550, 20.375],
  ["M9", 119.550, 22.375],
  ["M9", 119.550, 56.375],
  ["M9", 119.550, 58.375],
  ["M9", 119.550, 60.375],
  ["M9", 119.550, 62.375],
  ["M9", 119.550, 64.375],
  ["M9", 119.550, 66.375],
  ["M9", 119.550, 68.375],
  ["M9", 119.550, 70.375],
  ["M9", 119.550, 72.375],
  ["M9", 119.550, 106.375],
  ["M9", 119.550, 108.375],
  ["M9", 119.550, 110.375],
  ["M9", 119.550, 112.375],
  ["M9", 119.550, 114.375],
  ["M9", 119.550, 116.375],
  ["M9", 119.550, 118.375],
  ["M9", 119.550, 120.375],
  ["M9", 119.550, 122.375],
  ["M9", 119.550, 156.375],
  ["M9", 119.550, 158.375],
  ["M9", 119.550, 160.375],
  ["M9", 119.550, 162.375],
  ["M9", 119.550, 164.375],
  ["M9", 119.550, 166.375],
  ["M9", 119.550, 168.375],
  ["M9", 119.550, 170.375],
  ["M9", 119.550, 172.375],
  ["M9", 119.550, 206.375],
  ["M9", 119.550, 208.375],
  ["M9", 119.550, 210.375],
  ["M9", 119.550, 212.375],
  ["M9", 119.550, 214.375],
  ["M9", 119.550, 216.375],
  ["M9", 119.550, 218.375],
  ["M9", 119.550, 220.375],
  ["M9", 119.550, 222.375],
  ["M9", 119.550, 256.375],
  ["M9", 119.550, 258.375],
  ["M9", 119.550, 260.375],
  ["M9", 119.550, 262.375],
  ["M9", 119.550, 264.375],
  ["M9", 119.550, 266.375],
  ["M9", 119.550, 268.375],
  ["M9", 119.550, 270.375],
  ["M9", 119.550, 272.375],
  ["M9", 169.550, 6.375],
  ["M9", 169.550, 8.375],
  ["M9", 169.550, 10.375],
  ["M9", 169.550, 12.375],
  ["M9", 169.550, 14.375],
  ["M9", 169.550, 16.375],
  ["M9", 169.550, 18.375],
  ["M9", 169.550, 20.375],
  ["M9", 169.550, 22.375],
  ["M9", 169.550, 56.375],
  ["M9", 169.550, 58.375],
  ["M9", 169.550, 60.375],
  ["M9", 169.550, 62.375],
  ["M9", 169.550, 64.375],
  ["M9", 169.550, 66.375],
  ["M9", 169.550, 68.375],
  ["M9", 169.550, 70.375],
  ["M9", 169.550, 72.375],
  ["M9", 169.550, 106.375],
  ["M9", 169.550, 108.375],
  ["M9", 169.550, 110.375],
  ["M9", 169.550, 112.375],
  ["M9", 169.550, 114.375],
  ["M9", 169.550, 116.375],
  ["M9", 169.550, 118.375],
  ["M9", 169.550, 120.375],
  ["M9", 169.550, 122.375],
  ["M9", 169.550, 156.375],
  ["M9", 169.550, 158.375],
  ["M9", 169.550, 160.375],
  ["M9", 169.550, 162.375],
  ["M9", 169.550, 164.375],
  ["M9", 169.550, 166.375],
  ["M9", 169.550, 168.375],
  ["M9", 169.550, 170.375],
  ["M9", 169.550, 172.375],
  ["M9", 169.550, 206.375],
  ["M9", 169.550, 208.375],
  ["M9", 169.550, 210.375],
  ["M9", 169.550, 212.375],
  ["M9", 169.550, 214.375],
  ["M9", 169.550, 216.375],
  ["M9", 169.550, 218.375],
  ["M9", 169.550, 220.375],
  ["M9", 169.550, 222.375],
  ["M9", 169.550, 256.375],
  ["M9", 169.550, 258.375],
  ["M9", 169.550, 260.375],
  ["M9", 169.550, 262.375],
  ["M9", 169.550, 264.375],
  ["M9", 169.550, 266.375],
  ["M9", 169.550, 268.375],
  ["M9", 169.550, 270.375],
  ["M9", 169.550, 272.375],
  ["M9", 219.550, 6.375],
  ["M9", 219.550, 8.375],
  ["M9", 219.550, 10.375],
  ["M9", 219.550, 12.375],
  ["M9", 219.550, 14.375],
  ["M9", 219.550, 16.375],
  ["M9", 219.550, 18.375],
  ["M9", 219.550, 20.375],
  ["M9", 219.550, 22.375],
  ["M9", 219.550, 56.375],
  ["M9", 219.550, 58.375],
  ["M9", 219.550, 60.375],
  ["M9", 219.550, 62.375],
  ["M9", 219.550, 64.375],
  ["M9", 219.550, 66.375],
  ["M9", 219.550, 68.375],
  ["M9", 219.550, 70.375],
  ["M9", 219.550, 72.375],
  ["M9", 219.550, 106.375],
  ["M9", 219.550, 108.375],
  ["M9", 219.550, 110.375],
  ["M9", 219.550, 112.375],
  ["M9", 219.550, 114.375],
  ["M9", 219.550, 116.375],
  ["M9", 219.550, 118.375],
  ["M9", 219.550, 120.375],
  ["M9", 219.550, 122.375],
  ["M9", 219.550, 156.375],
  ["M9", 219.550, 158.375],
  ["M9", 219.550, 160.375],
  ["M9", 219.550, 162.375],
  ["M9", 219.550, 164.375],
  ["M9", 219.550, 166.375],
  ["M9", 219.550, 168.375],
  ["M9", 219.550, 170.375],
  ["M9", 219.550, 172.375],
  ["M9", 219.550, 206.375],
  ["M9", 219.550, 208.375],
  ["M9", 219.550, 210.375],
  ["M9", 219.550, 212.375],
  ["M9", 219.550, 214.375],
  ["M9", 219.550, 216.375],
  ["M9", 219.550, 218.375],
  ["M9", 219.550, 220.375],
  ["M9", 219.550, 222.375],
  ["M9", 219.550, 256.375],
  ["M9", 219.550, 258.375],
  ["M9", 219.550, 260.375],
  ["M9", 219.550, 262.375],
  ["M9", 219.550, 264.375],
  ["M9", 219.550, 266.375],
  ["M9", 219.550, 268.375],
  ["M9", 219.550, 270.375],
  ["M9", 219.550, 272.375],
  ["M9", 269.550, 6.375],
  ["M9", 269.550, 8.375],
  ["M9", 269.550, 10.375],
  ["M9", 269.550, 12.375],
  ["M9", 269.550, 14.375],
  ["M9", 269.550, 16.375],
  ["M9", 269.550, 18.375],
  ["M9", 269.550, 20.375],
  ["M9", 269.550, 22.375],
  ["M9", 269.550, 56.375],
  ["M9", 269.550, 58.375],
  ["M9", 269.550, 60.375],
  ["M9", 269.550, 62.375],
  ["M9", 269.550, 64.375],
  ["M9", 269.550, 66.375],
  ["M9", 269.550, 68.375],
  ["M9", 269.550, 70.375],
  ["M9", 269.550, 72.375],
  ["M9", 269.550, 106.375],
  ["M9", 269.550, 108.375],
  ["M9", 269.550, 110.375],
  ["M9", 269.550, 112.375],
  ["M9", 269.550, 114.375],
  ["M9", 269.550, 116.375],
  ["M9", 269.550, 118.375],
  ["M9", 269.550, 120.375],
  ["M9", 269.550, 122.375],
  ["M9", 269.550, 156.375],
  ["M9", 269.550, 158.375],
  ["M9", 269.550, 160.375],
  ["M9", 269.550, 162.375],
  ["M9", 269.550, 164.375],
  ["M9", 269.550, 166.375],
  ["M9", 269.550, 168.375],
  ["M9", 269.550, 170.375],
  ["M9", 269.550, 172.375],
  ["M9", 269.550, 206.375],
  ["M9", 269.550, 208.375],
  ["M9", 269.550, 210.375],
  ["M9", 269.550, 212.375],
  ["M9", 269.550, 214.375],
  ["M9", 269.550, 216.375],
  ["M9", 269.550, 218.375],
  ["M9", 269.550, 220.375],
  ["M9", 269.550, 222.375],
  ["M9", 269.550, 256.375],
  ["M9", 269.550, 258.375],
  ["M9", 269.550, 260.375],
  ["M9", 269.550, 262.375],
  ["M9", 269.550, 264.375],
  ["M9", 269.550, 266.375],
  ["M9", 269.550, 268.375],
  ["M9", 269.550, 270.375],
  ["M9", 269.550, 272.375],
  ["M9", 319.550, 6.375],
  ["M9", 319.550, 8.375],
  ["M9", 319.550, 10.375],
  ["M9", 319.550, 12.375],
  ["M9", 319.550, 14.375],
  ["M9", 319.550, 16.375],
  ["M9", 319.550, 18.375],
  ["M9", 319.550, 20.375],
  ["M9", 319.550, 22.375],
  ["M9", 319.550, 56.375],
  ["M9", 319.550, 58.375],
  ["M9", 319.550, 60.375],
  ["M9", 319.550, 62.375],
  ["M9", 319.550, 64.375],
  ["M9", 319.550, 66.375],
  ["M9", 319.550, 68.375],
  ["M9", 319.550, 70.375],
  ["M9", 319.550, 72.375],
  ["M9", 319.550, 106.375],
  ["M9", 319.550, 108.375],
  ["M9", 319.550, 110.375],
  ["M9", 319.550, 112.375],
  ["M9", 319.550, 114.375],
  ["M9", 319.550, 116.375],
  ["M9", 319.550, 118.375],
  ["M9", 319.550, 120.375],
  ["M9", 319.550, 122.375],
  ["M9", 319.550, 156.375],
  ["M9", 319.550, 158.375],
  ["M9", 319.550, 160.375],
  ["M9", 319.550, 162.375],
  ["M9", 319.550, 164.375],
  ["M9", 319.550, 166.375],
  ["M9", 319.550, 168.375],
  ["M9", 319.550, 170.375],
  ["M9", 319.550, 172.375],
  ["M9", 319.550, 206.375],
  ["M9", 319.550, 208.375],
  ["M9", 319.550, 210.375],
  ["M9", 319.550, 212.375],
  ["M9", 319.550, 214.375],
  ["M9", 319.550, 216.375],
  ["M9", 319.550, 218.375],
  ["M9", 319.550, 220.375],
  ["M9", 319.550, 222.375],
  ["M9", 319.550, 256.375],
  ["M9", 319.550, 258.375],
  ["M9", 319.550, 260.375],
  ["M9", 319.550, 262.375],
  ["M9", 319.550, 264.375],
  ["M9", 319.550, 266.375],
  ["M9", 319.550, 268.375],
  ["M9", 319.550, 270.375],
  ["M9", 319.550, 272.375],
  ["M9", 369.550, 6.375],
  ["M9", 369.550, 8.375],
  ["M9", 369.550, 10.375],
  ["M9", 369.550, 12.375],
  ["M9", 369.550, 14.375],
  ["M9", 369.550, 16.375],
  ["M9", 369.550, 18.375],
  ["M9", 369.550, 20.375],
  ["M9", 369.550, 22.375],
  ["M9", 369.550, 56.375],
  ["M9", 369.550, 58.375],
  ["M9", 369.550, 60.375],
  ["M9", 369.550, 62.375],
  ["M9", 369.550, 64.375],
  ["M9", 369.550, 66.375],
  ["M9", 369.550, 68.375],
  ["M9", 369.550, 70.375],
  ["M9", 369.550, 72.375],
  ["M9", 369.550, 106.375],
  ["M9", 369.550, 108.375],
  ["M9", 369.550, 110.375],
  ["M9", 369.550, 112.375],
  ["M9", 369.550, 114.375],
  ["M9", 369.550, 116.375],
  ["M9", 369.550, 118.375],
  ["M9", 369.550, 120.375],
  ["M9", 369.550, 122.375],
  ["M9", 369.550, 156.375],
  ["M9", 369.550, 158.375],
  ["M9", 369.550, 160.375],
  ["M9", 369.550, 162.375],
  ["M9", 369.550, 164.375],
  ["M9", 369.550, 166.375],
  ["M9", 369.550, 168.375],
  ["M9", 369.550, 170.375],
  ["M9", 369.550, 172.375],
  ["M9", 369.550, 206.375],
  ["M9", 369.550, 208.375],
  ["M9", 369.550, 210.375],
  ["M9", 369.550, 212.375],
  ["M9", 369.550, 214.375],
  ["M9", 369.550, 216.375],
  ["M9", 369.550, 218.375],
  ["M9", 369.550, 220.375],
  ["M9", 369.550, 222.375],
  ["M9", 369.550, 256.375],
  ["M9", 369.550, 258.375],
  ["M9", 369.550, 260.375],
  ["M9", 369.550, 262.375],
  ["M9", 369.550, 264.375],
  ["M9", 369.550, 266.375],
  ["M9", 369.550, 268.375],
  ["M9", 369.550, 270.375],
  ["M9", 369.550, 272.375],
  ["M9", 419.550, 6.375],
  ["M9", 419.550, 8.375],
  ["M9", 419.550, 10.375],
  ["M9", 419.550, 12.375],
  ["M9", 419.550, 14.375],
  ["M9", 419.550, 16.375],
  ["M9", 419.550, 18.375],
  ["M9", 419.550, 20.375],
  ["M9", 419.550, 22.375],
  ["M9", 419.550, 56.375],
  ["M9", 419.550, 58.375],
  ["M9", 419.550, 60.375],
  ["M9", 419.550, 62.375],
  ["M9", 419.550, 64.375],
  ["M9", 419.550, 66.375],
  ["M9", 419.550, 68.375],
  ["M9", 419.550, 70.375],
  ["M9", 419.550, 72.375],
  ["M9", 419.550, 106.375],
  ["M9", 419.550, 108.375],
  ["M9", 419.550, 110.375],
  ["M9", 419.550, 112.375],
  ["M9", 419.550, 114.375],
  ["M9", 419.550, 116.375],
  ["M9", 419.550, 118.375],
  ["M9", 419.550, 120.375],
  ["M9", 419.550, 122.375],
  ["M9", 419.550, 156.375],
  ["M9", 419.550, 158.375],
  ["M9", 419.550, 160.375],
  ["M9", 419.550, 162.375],
  ["M9", 419.550, 164.375],
  ["M9", 419.550, 166.375],
  ["M9", 419.550, 168.375],
  ["M9", 419.550, 170.375],
  ["M9", 419.550, 172.375],
  ["M9", 419.550, 206.375],
  ["M9", 419.550, 208.375],
  ["M9", 419.550, 210.375],
  ["M9", 419.550, 212.375],
  ["M9", 419.550, 214.375],
  ["M9", 419.550, 216.375],
  ["M9", 419.550, 218.375],
  ["M9", 419.550, 220.375],
  ["M9", 419.550, 222.375],
  ["M9", 419.550, 256.375],
  ["M9", 419.550, 258.375],
  ["M9", 419.550, 260.375],
  ["M9", 419.550, 262.375],
  ["M9", 419.550, 264.375],
  ["M9", 419.550, 266.375],
  ["M9", 419.550, 268.375],
  ["M9", 419.550, 270.375],
  ["M9", 419.550, 272.375],
  ["M9", 469.550, 6.375],
  ["M9", 469.550, 8.375],
  ["M9", 469.550, 10.375],
  ["M9", 469.550, 12.375],
  ["M9", 469.550, 14.375],
  ["M9", 469.550, 16.375],
  ["M9", 469.550, 18.375],
  ["M9", 469.550, 20.375],
  ["M9", 469.550, 22.375],
  ["M9", 469.550, 56.375],
  ["M9", 469.550, 58.375],
  ["M9", 469.550, 60.375],
  ["M9", 469.550, 62.375],
  ["M9", 469.550, 64.375],
  ["M9", 469.550, 66.375],
  ["M9", 469.550, 68.375],
  ["M9", 469.550, 70.375],
  ["M9", 469.550, 72.375],
  ["M9", 469.550, 106.375],
  ["M9", 469.550, 108.375],
  ["M9", 469.550, 110.375],
  ["M9", 469.550, 112.375],
  ["M9", 469.550, 114.375],
  ["M9", 469.550, 116.375],
  ["M9", 469.550, 118.375],
  ["M9", 469.550, 120.375],
  ["M9", 469.550, 122.375],
  ["M9", 469.550, 156.375],
  ["M9", 469.550, 158.375],
  ["M9", 469.550, 160.375],
  ["M9", 469.550, 162.375],
  ["M9", 469.550, 164.375],
  ["M9", 469.550, 166.375],
  ["M9", 469.550, 168.375],
  ["M9", 469.550, 170.375],
  ["M9", 469.550, 172.375],
  ["M9", 469.550, 206.375],
  ["M9", 469.550, 208.375],
  ["M9", 469.550, 210.375],
  ["M9", 469.550, 212.375],
  ["M9", 469.550, 214.375],
  ["M9", 469.550, 216.375],
  ["M9", 469.550, 218.375],
  ["M9", 469.550, 220.375],
  ["M9", 469.550, 222.375],
  ["M9", 469.550, 256.375],
  ["M9", 469.550, 258.375],
  ["M9", 469.550, 260.375],
  ["M9", 469.550, 262.375],
  ["M9", 469.550, 264.375],
  ["M9", 469.550, 266.375],
  ["M9", 469.550, 268.375],
  ["M9", 469.550, 270.375],
  ["M9", 469.550, 272.375],
  ["M9", 519.550, 6.375],
  ["M9", 519.550, 8.375],
  ["M9", 519.550, 10.375],
  ["M9", 519.550, 12.375],
  ["M9", 519.550, 14.375],
  ["M9", 519.550, 16.375],
  ["M9", 519.550, 18.375],
  ["M9", 519.550, 20.375],
  ["M9", 519.550, 22.375],
  ["M9", 519.550, 56.375],
  ["M9", 519.550, 58.375],
  ["M9", 519.550, 60.375],
  ["M9", 519.550, 62.375],
  ["M9", 519.550, 64.375],
  ["M9", 519.550, 66.375],
  ["M9", 519.550, 68.375],
  ["M9", 519.550, 70.375],
  ["M9", 519.550, 72.375],
  ["M9", 519.550, 106.375],
  ["M9", 519.550, 108.375],
  ["M9", 519.550, 110.375],
  ["M9", 519.550, 112.375],
  ["M9", 519.550, 114.375],
  ["M9", 519.550, 116.375],
  ["M9", 519.550, 118.375],
  ["M9", 519.550, 120.375],
  ["M9", 519.550, 122.375],
  ["M9", 519.550, 156.375],
  ["M9", 519.550, 158.375],
  ["M9", 519.550, 160.375],
  ["M9", 519.550, 162.375],
  ["M9", 519.550, 164.375],
  ["M9", 519.550, 166.375],
  ["M9", 519.550, 168.375],
  ["M9", 519.550, 170.375],
  ["M9", 519.550, 172.375],
  ["M9", 519.550, 206.375],
  ["M9", 519.550, 208.375],
  ["M9", 519.550, 210.375],
  ["M9", 519.550, 212.375],
  ["M9", 519.550, 214.375],
  ["M9", 519.550, 216.375],
  ["M9", 519.550, 218.375],
  ["M9", 519.550, 220.375],
  ["M9", 519.550, 222.375],
  ["M9", 519.550, 256.375],
  ["M9", 519.550, 258.375],
  ["M9", 519.550, 260.375],
  ["M9", 519.550, 262.375],
  ["M9", 519.550, 264.375],
  ["M9", 519.550, 266.375],
  ["M9", 519.550, 268.375],
  ["M9", 519.550, 270.375],
  ["M9", 519.550, 272.375],
  ["M9", 569.550, 6.375],
  ["M9", 569.550, 8.375],
  ["M9", 569.550, 10.375],
  ["M9", 569.550, 12.375],
  ["M9", 569.550, 14.375],
  ["M9", 569.550, 16.375],
  ["M9", 569.550, 18.375],
  ["M9", 569.550, 20.375],
  ["M9", 569.550, 22.375],
  ["M9", 569.550, 56.375],
  ["M9", 569.550, 58.375],
  ["M9", 569.550, 60.375],
  ["M9", 569.550, 62.375],
  ["M9", 569.550, 64.375],
  ["M9", 569.550, 66.375],
  ["M9", 569.550, 68.375],
  ["M9", 569.550, 70.375],
  ["M9", 569.550, 72.375],
  ["M9", 569.550, 106.375],
  ["M9", 569.550, 108.375],
  ["M9", 569.550, 110.375],
  ["M9", 569.550, 112.375],
  ["M9", 569.550, 114.375],
  ["M9", 569.550, 116.375],
  ["M9", 569.550, 118.375],
  ["M9", 569.550, 120.375],
  ["M9", 569.550, 122.375],
  ["M9", 569.550, 156.375],
  ["M9", 569.550, 158.375],
  ["M9", 569.550, 160.375],
  ["M9", 569.550, 162.375],
  ["M9", 569.550, 164.375],
  ["M9", 569.550, 166.375],
  ["M9", 569.550, 168.375],
  ["M9", 569.550, 170.375],
  ["M9", 569.550, 172.375],
  ["M9", 569.550, 206.375],
  ["M9", 569.550, 208.375],
  ["M9", 569.550, 210.375],
  ["M9", 569.550, 212.375],
  ["M9", 569.550, 214.375],
  ["M9", 569.550, 216.375],
  ["M9", 569.550, 218.375],
  ["M9", 569.550, 220.375],
  ["M9", 569.550, 222.375],
  ["M9", 569.550, 256.375],
  ["M9", 569.550, 258.375],
  ["M9", 569.550, 260.375],
  ["M9", 569.550, 262.375],
  ["M9", 569.550, 264.375],
  ["M9", 569.550, 266.375],
  ["M9", 569.550, 268.375],
  ["M9", 569.550, 270.375],
  ["M9", 569.550, 272.375],
  ["M9", 619.550, 6.375],
  ["M9", 619.550, 8.375],
  ["M9", 619.550, 10.375],
  ["M9", 619.550, 12.375],
  ["M9", 619.550, 14.375],
  ["M9", 619.550, 16.375],
  ["M9", 619.550, 18.375],
  ["M9", 619.550, 20.375],
  ["M9", 619.550, 22.375],
  ["M9", 619.550, 56.375],
  ["M9", 619.550, 58.375],
  ["M9", 619.550, 60.375],
  ["M9", 619.550, 62.375],
  ["M9", 619.550, 64.375],
  ["M9", 619.550, 66.375],
  ["M9", 619.550, 68.375],
  ["M9", 619.550, 70.375],
  ["M9", 619.550, 72.375],
  ["M9", 619.550, 106.375],
  ["M9", 619.550, 108.375],
  ["M9", 619.550, 110.375],
  ["M9", 619.550, 112.375],
  ["M9", 619.550, 114.375],
  ["M9", 619.550, 116.375],
  ["M9", 619.550, 118.375],
  ["M9", 619.550, 120.375],
  ["M9", 619.550, 122.375],
  ["M9", 619.550, 156.375],
  ["M9", 619.550, 158.375],
  ["M9", 619.550, 160.375],
  ["M9", 619.550, 162.375],
  ["M9", 619.550, 164.375],
  ["M9", 619.550, 166.375],
  ["M9", 619.550, 168.375],
  ["M9", 619.550, 170.375],
  ["M9", 619.550, 172.375],
  ["M9", 619.550, 206.375],
  ["M9", 619.550, 208.375],
  ["M9", 619.550, 210.375],
  ["M9", 619.550, 212.375],
  ["M9", 619.550, 214.375],
  ["M9", 619.550, 216.375],
  ["M9", 619.550, 218.375],
  ["M9", 619.550, 220.375],
  ["M9", 619.550, 222.375],
  ["M9", 619.550, 256.375],
  ["M9", 619.550, 258.375],
  ["M9", 619.550, 260.375],
  ["M9", 619.550, 262.375],
  ["M9", 619.550, 264.375],
  ["M9", 619.550, 266.375],
  ["M9", 619.550, 268.375],
  ["M9", 619.550, 270.375],
  ["M9", 619.550, 272.375],
  ["M9", 669.550, 6.375],
  ["M9", 669.550, 8.375],
  ["M9", 669.550, 10.375],
  ["M9", 669.550, 12.375],
  ["M9", 669.550, 14.375],
  ["M9", 669.550, 16.375],
  ["M9", 669.550, 18.375],
  ["M9", 669.550, 20.375],
  ["M9", 669.550, 22.375],
  ["M9", 669.550, 56.375],
  ["M9", 669.550, 58.375],
  ["M9", 669.550, 60.375],
  ["M9", 669.550, 62.375],
  ["M9", 669.550, 64.375],
  ["M9", 669.550, 66.375],
  ["M9", 669.550, 68.375],
  ["M9", 669.550, 70.375],
  ["M9", 669.550, 72.375],
  ["M9", 669.550, 106.375],
  ["M9", 669.550, 108.375],
  ["M9", 669.550, 110.375],
  ["M9", 669.550, 112.375],
  ["M9", 669.550, 114.375],
  ["M9", 669.550, 116.375],
  ["M9", 669.550, 118.375],
  ["M9", 669.550, 120.375],
  ["M9", 669.550, 122.375],
  ["M9", 669.550, 156.375],
  ["M9", 669.550, 158.375],
  ["M9", 669.550, 160.375],
  ["M9", 669.550, 162.375],
  ["M9", 669.550, 164.375],
  ["M9", 669.550, 166.375],
  ["M9", 669.550, 168.375],
  ["M9", 669.550, 170.375],
  ["M9", 669.550, 172.375],
  ["M9", 669.550, 206.375],
  ["M9", 669.550, 208.375],
  ["M9", 669.550, 210.375],
  ["M9", 669.550, 212.375],
  ["M9", 669.550, 214.375],
  ["M9", 669.550, 216.375],
  ["M9", 669.550, 218.375],
  ["M9", 669.550, 220.375],
  ["M9", 669.550, 222.375],
  ["M9", 669.550, 256.375],
  ["M9", 669.550, 258.375],
  ["M9", 669.550, 260.375],
  ["M9", 669.550, 262.375],
  ["M9", 669.550, 264.375],
  ["M9", 669.550, 266.375],
  ["M9", 669.550, 268.375],
  ["M9", 669.550, 270.375],
  ["M9", 669.550, 272.375],
  ["M9", 719.550, 6.375],
  ["M9", 719.550, 8.375],
  ["M9", 719.550, 10.375],
  ["M9", 719.550, 12.375],
  ["M9", 719.550, 14.375],
  ["M9", 719.550, 16.375],
  ["M9", 719.550, 18.375],
  ["M9", 719.550, 20.375],
  ["M9", 719.550, 22.375],
  ["M9", 719.550, 56.375],
  ["M9", 719.550, 58.375],
  ["M9", 719.550, 60.375],
  ["M9", 719.550, 62.375],
  ["M9", 719.550, 64.375],
  ["M9", 719.550, 66.375],
  ["M9", 719.550, 68.375],
  ["M9", 719.550, 70.375],
  ["M9", 719.550, 72.375],
  ["M9", 719.550, 106.375],
  ["M9", 719.550, 108.375],
  ["M9", 719.550, 110.375],
  ["M9", 719.550, 112.375],
  ["M9", 719.550, 114.375],
  ["M9", 719.550, 116.375],
  ["M9", 719.550, 118.375],
  ["M9", 719.550, 120.375],
  ["M9", 719.550, 122.375],
  ["M9", 719.550, 156.375],
  ["M9", 719.550, 158.375],
  ["M9", 719.550, 160.375],
  ["M9", 719.550, 162.375],
  ["M9", 719.550, 164.375],
  ["M9", 719.550, 166.375],
  ["M9", 719.550, 168.375],
  ["M9", 719.550, 170.375],
  ["M9", 719.550, 172.375],
  ["M9", 719.550, 206.375],
  ["M9", 719.550, 208.375],
  ["M9", 719.550, 210.375],
  ["M9", 719.550, 212.375],
  ["M9", 719.550, 214.375],
  ["M9", 719.550, 216.375],
  ["M9", 719.550, 218.375],
  ["M9", 719.550, 220.375],
  ["M9", 719.550, 222.375],
  ["M9", 719.550, 256.375],
  ["M9", 719.550, 258.375],
  ["M9", 719.550, 260.375],
  ["M9", 719.550, 262.375],
  ["M9", 719.550, 264.375],
  ["M9", 719.550, 266.375],
  ["M9", 719.550, 268.375],
  ["M9", 719.550, 270.375],
  ["M9", 719.550, 272.375]
]
