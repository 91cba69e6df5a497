59e545a3edf850a0fe56fa4a97c10bc2d48ea22cd38fb5b68ffb772a212ef859  fjc_tile/fjc_tile.gds
e62f028c6a31624904616bd50f311916da58f83299bb412041f300cfa0f8045d  fjc_tile/fjc_tile.lef
9a69726f34ec1370121ff64070c049aa094917d77b7416718f33972179c870ce  fjc_tile/fjc_tile.v
7ac896487a5ea00529954077cb6243811dec00c5c79836e9e774758d713182a5  fjc_tile/fjc_tile_ff.lib
20e819bbc9bdcbcfee80a36b6b39fd8b6c61c27e7cf8eeb61a31e07c6006cbeb  fjc_tile/fjc_tile_func_ff.sdc
bd4f43d41bb1e9bcf6f3de09e0eb6374ba3bceb89f6ae483e1b20c2b8686d493  fjc_tile/fjc_tile_func_ss.sdc
6acbd6927d645b0da37dead0bd017081889e649bff385713fdd4a1461b53f5f9  fjc_tile/fjc_tile_pins.csv
513e06ef785ec5dc636d1612dc922677401695fba7be00ffddf287bd4571d364  fjc_tile/fjc_tile_shift_ff.sdc
6f4fc3b28c1c55f04a0b3ce918c7c8214b805074e322ec45913f79e9d5773373  fjc_tile/fjc_tile_shift_ss.sdc
b840deb0850090e5b4325e071b781d9c057950f968da2bd989cc6a1ec5012ffb  fjc_tile/fjc_tile_ss.lib
18c0b8bf45b434ad081b3180ec1a4d75793945d8a06200ebd72611dc39dfdc67  fjc_tile/fjc_tile_tt.lib
562a7a76958d34ed1954ee2e61b7675a8617ab5e3c3e8f8dd165cea0cedfa106  fjc_top/fjc_top.gds
4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top/fjc_top.lef
fa0c6eb36eeb784e08198e33ef5c1e88b873a66f116875192c600f27f1089f50  fjc_top/fjc_top.v
44ac5450ce30220896da0d6edb7e617f1deafa7757911e0086c4df0f85fdd520  fjc_top/fjc_top_ff.lib
5035ae36cc744195f8d6acb013f194e9f5606a60aee15f3fcc4f71878d27f1f2  fjc_top/fjc_top_func_ff.sdc
344203cc27b112cb4ea5968ecade54227ab65b47d27d5b4b9f8790f743ec44d9  fjc_top/fjc_top_func_ss.sdc
48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top/fjc_top_pins.csv
b43ce03cc185ffded39e703b3aac966741accd63637b2bdd4e7ee1c8b6a2ad19  fjc_top/fjc_top_shift_ff.sdc
0078a3fcd5c9723ba203125a9db5022e2b0bcb3a4cab60d01bdeb91f82506901  fjc_top/fjc_top_shift_ss.sdc
775f4994d11fe4a0cfb1a65c23f431023269d7de9bbe0d67590db4888efdf847  fjc_top/fjc_top_ss.lib
5319bc36ce46ecb7b7c98d32fc0ab5fed0604e8e4fe8f4f1e7a11a9b0bfc987a  fjc_top/fjc_top_tt.lib
f6285ddeef6cf255951e749fa90af0933480821c82a55014f4470f67e4d300cd  fjc_top_eco/fjc_top.gds
4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top_eco/fjc_top.lef
f08ff5b9040068192a4aab8ade1113a5167cf9a065e2e0f8b75eebb089031e12  fjc_top_eco/fjc_top.v
3d8b3725bb3d3715d1a8dde23783299d9d3870231fd2bb8b431aaa3d53fc5f2d  fjc_top_eco/fjc_top_ff.lib
5035ae36cc744195f8d6acb013f194e9f5606a60aee15f3fcc4f71878d27f1f2  fjc_top_eco/fjc_top_func_ff.sdc
344203cc27b112cb4ea5968ecade54227ab65b47d27d5b4b9f8790f743ec44d9  fjc_top_eco/fjc_top_func_ss.sdc
48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_eco/fjc_top_pins.csv
b43ce03cc185ffded39e703b3aac966741accd63637b2bdd4e7ee1c8b6a2ad19  fjc_top_eco/fjc_top_shift_ff.sdc
0078a3fcd5c9723ba203125a9db5022e2b0bcb3a4cab60d01bdeb91f82506901  fjc_top_eco/fjc_top_shift_ss.sdc
b38922be6a605bc03b1327c8d1a24ac9bb37662d5f8127cb4623087052185f9c  fjc_top_eco/fjc_top_ss.lib
7a221862e8d43ddc69a4c94861190c9c3c385f896063dcc5a485483b35c93f99  fjc_top_eco/fjc_top_tt.lib
6f0df4df58a0d092b894dde12438ec742cca01c0832d113704511a0d59af0df2  fjc_tile_lp/fjc_tile.gds
e62f028c6a31624904616bd50f311916da58f83299bb412041f300cfa0f8045d  fjc_tile_lp/fjc_tile.lef
05ee0a618a22561750e955c219eca6703cc0c0ccb2b9eeee24beceebc9be2b41  fjc_tile_lp/fjc_tile.v
d97573893a4ae28545a2284b7f60efc406ece1edd50ce1b342a4bc16c9d8d920  fjc_tile_lp/fjc_tile_ff.lib
301ae7a79cc5f1a72859b0abe082b29316b273e35ec48d19afe82438e8534899  fjc_tile_lp/fjc_tile_func_ff.sdc
d77f25d80517738a2eaad3ed037d2849bddf3802a8a26b7d9555cbedcdca793a  fjc_tile_lp/fjc_tile_func_ss.sdc
6acbd6927d645b0da37dead0bd017081889e649bff385713fdd4a1461b53f5f9  fjc_tile_lp/fjc_tile_pins.csv
53bd4d6bf87bbbb90123e66ef8a34c7ad0f98513743e73a6a9bb1883d0798935  fjc_tile_lp/fjc_tile_shift_ff.sdc
dbac2341148384a9bb1f135e7fd7fb9a42b6df60042732a7b9bf23b734d252e8  fjc_tile_lp/fjc_tile_shift_ss.sdc
7c32e3f9370152ab8cd6e0104f0b6329737eea1c028642eb92738413b2278fe5  fjc_tile_lp/fjc_tile_ss.lib
4548417de42bb024093458bca5ca0ab6f4d893297113f3fba0c5470dacd0da73  fjc_tile_lp/fjc_tile_tt.lib
9374b95ab4881242afe236e8ac49064f05ce1dd62ee4a75b713c2951f8a73a32  fjc_top_lp/fjc_top.gds
4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top_lp/fjc_top.lef
f08ff5b9040068192a4aab8ade1113a5167cf9a065e2e0f8b75eebb089031e12  fjc_top_lp/fjc_top.v
c6a6f9ea9815604dc5e4308229f230e4ae3fb42a9a01555b6c4cfed3bfe277c7  fjc_top_lp/fjc_top_ff.lib
5035ae36cc744195f8d6acb013f194e9f5606a60aee15f3fcc4f71878d27f1f2  fjc_top_lp/fjc_top_func_ff.sdc
344203cc27b112cb4ea5968ecade54227ab65b47d27d5b4b9f8790f743ec44d9  fjc_top_lp/fjc_top_func_ss.sdc
48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_lp/fjc_top_pins.csv
b43ce03cc185ffded39e703b3aac966741accd63637b2bdd4e7ee1c8b6a2ad19  fjc_top_lp/fjc_top_shift_ff.sdc
0078a3fcd5c9723ba203125a9db5022e2b0bcb3a4cab60d01bdeb91f82506901  fjc_top_lp/fjc_top_shift_ss.sdc
6f56900f52e663b48ef27afe8abd34c06167a093eb4b163f01463c120f8b4781  fjc_top_lp/fjc_top_ss.lib
3e875acdd248171e1688dbd34a5b48bba25ea5d7284f683115fc61a6e06a318a  fjc_top_lp/fjc_top_tt.lib
