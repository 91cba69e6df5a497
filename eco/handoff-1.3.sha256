06363e40a399ab1083c2fc74115db845a841c83eb8ab8590355e71ca8894df43  fjc_tile_fast/fjc_tile.gds
e62f028c6a31624904616bd50f311916da58f83299bb412041f300cfa0f8045d  fjc_tile_fast/fjc_tile.lef
c3c1e48677c29518dd250d063db70a25380442fc04df96ec365568dbe425d9da  fjc_tile_fast/fjc_tile.v
4c5fcba7951d83b292e8a0f60ea4f8fc14c0e123dfabfed71762b85289682fc6  fjc_tile_fast/fjc_tile_ff.lib
945c572f6985d5b65639466f387d3758a018c796e1f99a9e70ad8c33140ab186  fjc_tile_fast/fjc_tile_func_ff.sdc
01831a7f2335cc2926df3d3220adedf086e1d2eaa4bcce7e1445ab32062363b5  fjc_tile_fast/fjc_tile_func_ss.sdc
6acbd6927d645b0da37dead0bd017081889e649bff385713fdd4a1461b53f5f9  fjc_tile_fast/fjc_tile_pins.csv
1e19a921316dae12ae44085dbed83c0dce148ade738fa9f74a773f410def9827  fjc_tile_fast/fjc_tile_shift_ff.sdc
d130efa333ec29a63c0ef2036fe2a3366dc209225a38fd9e495398fe0e75b89b  fjc_tile_fast/fjc_tile_shift_ss.sdc
98c8300994a2a1d559027290f0964db5c0ea87e36f90486f10b6b21cd1623aed  fjc_tile_fast/fjc_tile_ss.lib
2b2ce8e4c49622d3442a65fdb4fb34a8e4109d4d25425dfe26bf232a55536f9b  fjc_tile_fast/fjc_tile_tt.lib
d2ce5175e70d08d35bde4dedc7920bd371e0db20d1b63cee954960f316652b7e  fjc_top_fast/fjc_top.gds
4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top_fast/fjc_top.lef
d762a9a8cb3f41185eca74175fd0f27b7aeb5a2c32486772708c81ebc6edb50d  fjc_top_fast/fjc_top.v
da34168864bf44428390df79babd34e51dd23465b1790d315752d4f369ea6f57  fjc_top_fast/fjc_top_ff.lib
e95b1cb886e599712412433cee901b81f1277b8d50ccf1ad6397e1371e63c3a4  fjc_top_fast/fjc_top_func_ff.sdc
725ce645b76a8f8b2d25dee3dbe46264f59d011fa44ae9fac6ab5ebd6feb3634  fjc_top_fast/fjc_top_func_ss.sdc
48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_fast/fjc_top_pins.csv
0359e7398f5a320c7373c3ba36edc7fdabcd9ec3e1b219303cfb101423419402  fjc_top_fast/fjc_top_shift_ff.sdc
73d7ddcf61621b9f546f1a8ff6cfb1964b92f3451503f549b0e8521ee46d7d48  fjc_top_fast/fjc_top_shift_ss.sdc
2c5e04aba403c1741fd8de432f50f9f639908df80ed1d151f4e2b46d1d5baff5  fjc_top_fast/fjc_top_ss.lib
0fe2142b5007554bf8544b089076c757943056f684f7084d4e3dc9f0cbd57357  fjc_top_fast/fjc_top_tt.lib
