# short outline, next stepping: the top 4% of the height is removed
[files]
odb = "build/flow/short/final.odb"
gds = "build/flow/short/final.gds"
