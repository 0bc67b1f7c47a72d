6e0139e841a3fe300942516f66125f22b5f17b62f5e23a82ea5929f8679c9f31  tile/final.def
d601bfec186b1456cbc780c8dc4c565fe84de6f1e9d03a8dfbcce05603d0c744  slice/eco.def
