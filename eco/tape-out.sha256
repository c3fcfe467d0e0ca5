7f9caf9b6885b4280ec5b3d6c5db8848017c1a21f0ccb7064dd1591a00cde574  build/spare/final/ncs.def
