266fbf3b8869356fc3e1c05b60b501a72dd9c0b67b8c03e65acd51348a41c958  slice/spares.def
034e95569a569f6c595a70b1bf298908100efdcf6283ed2870398564db38d4f3  tile/spares.def
