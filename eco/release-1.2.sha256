59e49ed3d7ba592089ccf8d4bee9a71b2a120caf387af5df6b4c0725e1d8d9b9  build/eco1/final/ncs.def
