# Release 1.1's final databases, from run 027's clean build of its commit
be3a35280b87a8b7dd869a179fd9f244fc3f601dc1662c16ea13a2ab19a2bc47  build/layer/9_final.odb
48387f92c64f090a9a9b19bfdd8fca871c6afe9f358d14f331dd1bc3b9b913df  build/layer/9_final.def
d04d477ac337270429eff5a0127ccc539763be98d4171b8132fd3b9d2d03e180  build/top/results/final.odb
f5ddaa8866c92a3afb069ebf71fec8b181a22c818ead1bdcde99c966eb668060  build/top/results/final.def
