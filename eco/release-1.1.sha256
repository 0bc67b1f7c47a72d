00c1bfbd02a14ec567c0250fe8ac82003e8132bca9aa07b50410e7dd3f1c70d5  slice/release.def
