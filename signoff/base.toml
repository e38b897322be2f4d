# base outline, current stepping
[files]
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
