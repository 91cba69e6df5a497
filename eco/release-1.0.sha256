562a7a76958d34ed1954ee2e61b7675a8617ab5e3c3e8f8dd165cea0cedfa106  build/fjc_top/final.gds
fa0c6eb36eeb784e08198e33ef5c1e88b873a66f116875192c600f27f1089f50  build/fjc_top/final.v
4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  build/fjc_top/views/fjc_top.lef
59e545a3edf850a0fe56fa4a97c10bc2d48ea22cd38fb5b68ffb772a212ef859  build/fjc_tile/final.gds
9a69726f34ec1370121ff64070c049aa094917d77b7416718f33972179c870ce  build/fjc_tile/final.v
e62f028c6a31624904616bd50f311916da58f83299bb412041f300cfa0f8045d  build/fjc_tile/views/fjc_tile.lef
