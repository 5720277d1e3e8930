776b1d0ff700393c99366f998a2bc574c923ad62f941118db64c512f6f7c8384  build/etm_partition/final.odb
89ee239c36e4da3e3c2ecce9dd77497b05fea1a78fbf69e398a747bbd270fc0a  build/etm_partition/final.def
1e65a3e99dd0a78f2714a0edb5e242df8a295521cb052a35fc1a89eae9b89753  build/etm_partition/final.v
c16059c65bb06ee42ef10089ecd99b94a16587e166973bd9a84ae6896f0a66dc  build/etm_top/final.odb
947cc30d131fb33de6dfbf89391474e3ed82ce07c3f0a5e1c8c0cda6f130b58a  build/etm_top/final.def
f7e1be431d81c8002cb002ab4d49dfc413f3f9c88ed70af1d785a985a430816b  build/etm_top/final.v
