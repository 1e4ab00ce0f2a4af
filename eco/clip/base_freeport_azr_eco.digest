# Generated file, do not edit: base-layer digest of freeport_azr_eco/6_final.odb, written by
#   DB=build/freeport_azr_eco/6_final.odb DIGEST=eco/clip/base_freeport_azr_eco.digest MODE=write env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/base_digest.tcl
# (make base-digest-write DIGEST_DB=build/freeport_azr_eco/6_final.odb DIGEST_FILE=eco/clip/base_freeport_azr_eco.digest). A record is "name master x y orient"
# (origin in database units, placement status left out); a row line is "row y instances SHA-256" of the
# sorted records whose origin has that y, each ended by a newline. The lookup table cells let a check name a
# few changed cells; overall is the SHA-256 of the lines above it that are not comments. See the script.
format 1
block freeport_azr
dbu 1000
instances 138024
masters 50
master RM_IHPSG13_1P_256x48_c2_bm_bist 2
master RM_IHPSG13_1P_512x32_c2_bm_bist 8
master sg13g2_a21o_1 319
master sg13g2_a21oi_1 3112
master sg13g2_a21oi_2 10
master sg13g2_a221oi_1 369
master sg13g2_a22oi_1 2456
master sg13g2_and2_1 328
master sg13g2_and3_1 20
master sg13g2_and3_2 11
master sg13g2_and4_1 7
master sg13g2_antennanp 371
master sg13g2_buf_16 131
master sg13g2_buf_2 5420
master sg13g2_buf_4 380
master sg13g2_buf_8 811
master sg13g2_fill_1 14692
master sg13g2_fill_2 14128
master sg13g2_fill_4 12051
master sg13g2_fill_8 50639
master sg13g2_inv_16 1
master sg13g2_inv_2 3440
master sg13g2_inv_4 31
master sg13g2_inv_8 26
master sg13g2_mux2_2 867
master sg13g2_nand2_1 4968
master sg13g2_nand2_2 55
master sg13g2_nand2b_1 1350
master sg13g2_nand2b_2 4
master sg13g2_nand3_1 742
master sg13g2_nand3b_1 37
master sg13g2_nand4_1 135
master sg13g2_nor2_1 2337
master sg13g2_nor2_2 14
master sg13g2_nor2b_1 420
master sg13g2_nor3_1 217
master sg13g2_nor3_2 3
master sg13g2_nor4_1 163
master sg13g2_nor4_2 3
master sg13g2_o21ai_1 2046
master sg13g2_or2_1 498
master sg13g2_or3_1 1
master sg13g2_or4_1 8
master sg13g2_sdfrbpq_1 5212
master sg13g2_sdfrbpq_2 4
master sg13g2_slgcp_1 199
master sg13g2_tiehi 5182
master sg13g2_tielo 1087
master sg13g2_xnor2_1 2859
master sg13g2_xor2_1 850
rows 347
row 11340 367 788f31cbaba159a8332fa4a6d7f6419993696d9443407efa43b9f1d67959627c
row 15120 373 3b949e7eb4a3554be183b862f4dafa6207d1277c16a7a061ef495267f1b13afd
row 18900 385 9fd3a1fd74e4693e2042693f7247b9327d463e24f3a5d4a5fa7ee89f1c0e8a95
row 22680 389 54315460ec61a0384ee146da82af7187e107fd2bcf19494c5d65c0f326888dac
row 26460 351 61e6b81076c2344d26d135b0c0b703b627f71c1d9a1fccba7ecaaeb7d0a2e45d
row 30240 423 6c81bff3b9660606e5e95ebcc45788c7727e3de537ed546f3ebb7d04047538a6
row 34020 380 01039eb92ccab5842df3082a5a4a7348f1fdf6059928bf241bb36a1d3afc81a0
row 37800 382 0d16973bb1c6549d3a5ec62a15416940dfa60e1066d436cea1deb857b6e0d6dc
row 41580 377 2a784b1f9faf963f01ba538b2911f54b8aa5cea883228240012e5d3d8a673c11
row 45360 382 05b36131f0cd42e40e0eddee6826a66950ad096a154360043ee60554e42f63dc
row 49140 385 a4b79527b35a8b831ad5c0ef47772abf22b7773c02719bae36dadd86396c9b5f
row 52920 156 c08fbb1c02d0aa299be1c62d5b712b0f329a5f6c1b46146e4423f99c391bfae3
row 56700 149 be8f20272e65a3572d9cab1e4a5dc80e3c9b768f9c44eb8150cdf327058293d5
row 60480 146 0644a70151bcb2b4ff3fd625e66d53eaec37d45a62f056465a57d5c0ed59959a
row 64260 156 fc6cccb44548fd65cf6a663de156a7d6b2d1e2ec96d26103dd85cb643b9cf68f
row 68040 146 00975150b15a33013a7ee40b240ff19f5058fefe2f46823c68900cf6dcf41774
row 71820 160 54bd5e7bff2c834742f471a66f7c8d9f4bd3ed515213ebe13157d282bda7b9ff
row 75600 155 648274b7cd9b4904542e1a4096cb4d0b858a0a6598763be181fae08ac22d9fc4
row 79380 137 b2a0459548e2aa87511ea06ad443dc9f735211ab753d99b4dfcd6f7c917ae5fe
row 83160 157 9afca617c46f37b44ba1d55cc03bc698575bc455357317b04ed1746af4000133
row 86940 149 6a5aefc7d1c2df4efa8328a4076125357677945f8122cf9590c42777305739ef
row 90720 150 09284d302ebaba4afe121cfd77531277f7a903e51e87ce7165912637d7432e80
row 94500 142 d77e079acc4c913aa3af10e1ca8ad7460633e3d820bfa96cd689f37f7f85885c
row 98280 144 9bc73ca3721761170af65890cfeae329d1a2631ac79ce77e11c9306c1489cd13
row 102060 149 f3641cf9a66b61f93493524f54cb9b4a65c602cfe66694ba4fda22f27a20e84d
row 105840 144 3f048b724ba145f2eb9ed69940b9b833f99853d2e3e5bd01724b4737a1cf2cc5
row 109620 154 81fc7f0f6252bab306a5e0c4cf031c3e9bae2b2a131778f2311d0944b179c471
row 113400 143 dd6688ae7fe927ad815002c197e0280c8990eb2be8d42c4afa668b2119c314af
row 117180 142 2a4050ce950ba5ffa87907a1db8d6cd3823a439f8e0eed583748d0e39e04e5a8
row 120960 148 393151fb3ee79b648911c2bd81095fea0bc0d4767a6ae4e5e895d36322e15b82
row 124740 125 e8a71dd5d706febd81d9e83fd4b909a5186a68f9529c46fe27b312a5627ab58b
row 128520 149 b467aa24f49fc21c8cb18cd47b1f35d573db3c2e97129d23b796774e58b1f136
row 132300 140 970b09214bd93e4735a6d7dc410ed3c84f3102bfdeb3ff4ffccaae3558db9287
row 136080 145 630ee49a1f19cdb43bdc6d634f1046a1f98519dc2433f16a65bad708e1d119fb
row 139860 141 d4729575a9cd87d2e1d78899d27cfc87d51c217c82e7868a1afa0429644c403d
row 143640 298 9bfa38961be9e7ffda324df35ea135ec285cd4f1f8186ef33fec3e76942bc180
row 147420 301 abb641e9b30dbbd73ff306c44ba879980bd219c698b2469377667cd78c400e1f
row 151200 304 874389b5852dd67ed1eca093796a1bacce2c87c35aa881e8e7741620da800ba4
row 154980 340 82fe1780341c034e39a395b68da7574201d2ce02565916e4f1a6a44dd73b4046
row 158760 281 4e7c02ce12c8cce0c003b873f1ae400014d32f84cffa6e2e4dad97350983acab
row 162540 314 f70f86f9cdf4a9c028a7ced638107655ac715bb9fd9fd4a7b685fdb4ad7d871d
row 166320 308 e9de5259b348015aa9fb8638ec7c5e380750ff25dc85ea0a6d6f3df75c0982fa
row 170100 350 56976c1dea7da865290ee637346aac3ce529bfadd00a1d98e5965758126a3761
row 173880 310 90ac0236e7285fa40a2f5b72c6e27cdea2a8247ec4d99bd786156dbf14a28e45
row 177660 331 2f93d25b308b856e8ff789895ee846029034692ebf7035ed8f00ec6bf31b7795
row 181440 317 0172aedf0fe8c4bee7e557f5cba3b01df4fa1215845533cfc1930e4a3ca420e1
row 185220 334 2306fe49d9a473d0e3cb335e3168bf5ed1d680cca48cb0182477e2d0bd2daeb7
row 189000 354 41c34be99c417a5df7931824c2b90f06fc9ad80c54aa22515365b2f994de0e5a
row 192780 367 12b6f2ddd77120233a682459846223f530d3f9440c9aaa15d307bfe2b259556b
row 196560 358 88945f304496578def28b217da8990e78b0ff25dbb2eafad21dddea9ac50517b
row 200340 370 8f8b8790789d5955aa5221dbad730bbe3719716885f3e3852d082b1d9f4ba5f4
row 204120 370 dc3819e526b27c9c5c00774291dc697fff522f1fc6fbc20b51c14ba870dc1deb
row 207900 383 0de94b39af7e22d060323c1a2670ee3808738d5d998930329750c893ede7c0c7
row 211680 362 6392e12e7ecbc616c37e43d41b76b2b0496a6a450327ed106091fe5f408c4c36
row 215460 394 da14c6c48250052137af78acbcab6a7b5a991fac4598c2eb05040096a4ba1db6
row 219240 391 e4bd8c0c187adb929041dd4ed2a0ecaf47a8674ea40e98052d4ecae9bb1e3658
row 223020 390 d4c48c985b56b4fa617a1be41ff019bae83a4e0019c43a0f1b746093aa7a305e
row 226800 386 c13251fe456b2a14d54dd84e534ab370c2254fc070315227a181a714055cd918
row 230580 395 74820efe2e4d00e3a3dc53828ba9670c5b8ac6e2a8ce1572131c8fabbc6f789f
row 234360 385 3a439fc5b39d4f811ad75c4430efb798b00a72c8e7c7b5a1287385676446ed63
row 238140 389 5341e45572e969ef5ff6044b7c2b0364db1cc7ba7ebb818da6abb3ab67ebd91c
row 241920 376 d9efd774e02253299345320d1744b9333bcfc0ca1ea0030c0ad2e592e4ee6f88
row 245700 400 62261543da6518a1773afbbf774e3615cc504e99b9d082ae0401c9d0a8e0db1e
row 249480 374 7198651685d7656e48d49913fdb531d758aabcda9627b45ffb6fee0dc9de1574
row 253260 401 7a00d3da25422561b606e327a0905e3de0dbcc62eee62523141dc8f776882f63
row 257040 372 f0a505cc5e9be74ed69b81b3ff23c8659355cf28325f8c2aa5a1954cdff99d27
row 260820 383 62dafa9b84d3803121703315e7f4d1a0bc3a67b353531d99fb8f610e2877421d
row 264600 368 a71eb9338c24b6bfbc35bf6f5b62ecf9903b5a3c9c8408c224813d15d0c5e509
row 268380 714 46d2453e2ac78cae6f4ab64c2ebe3856e2b400957d4c0b7a3da7025e2572c381
row 272160 606 1744ba0cb9158c51f4a6a71075c956e7d9160f7799eb47b28c14ba34bcbc328b
row 275940 681 c179f21a8cb60f43ebaa0457517ddfef97f832c5856a25e614d8fc2ca924e2c9
row 279720 577 fd0a00db8da5e513a3b0453027dc089704e0f0d9655ac66a7ddfb94f19a83a93
row 283500 574 171be3ef9179a3680fcfead4ebb4f275b861538394f3e39a92dadc0fd0d2f737
row 287280 605 c282e9dba24a26e9419b5a7c880040c1e79ccf70333d63da45c7e0459e75a5fe
row 291060 598 5834315b252ec0692be0772105a7dc1896137fcb607d512093e0b2b4dd68d4ab
row 294840 629 6d48dadaf7c4a41baf35e1818910bbceb78d17693dcc8364806f70abbc285e92
row 298620 616 dc69512e7b3ee64a1173f95b4211a712f0178f251a4f63452c51825788e188d8
row 302400 616 25a6a04960b6f3da0f41cf20d36046e758b56dd115fb3c97652b246504bf0043
row 306180 571 9853b83b39832ce3850e9c8adf0d66b6218e2df33ffec7bf6aab6a99db08db47
row 309960 649 b72916251dc065b3990e31a1d345d4988e49a2598218cae8b6319accd1e9a357
row 313740 748 4bc493d69aeb72571cf5cf1e211d755dcb77549b5a205fe358676462d03648e7
row 317520 600 dce30042abce6667ff7c2d3abadf810555f13973127d17b2475b061d48541d5f
row 321300 591 e58750325381779653dbeb445792f89416a5dc7fea3ffd3ceb84b2b8ec3cd174
row 325080 357 6e6634a0baa034e291abee76f90e19ef1363fc07550f4751c79c47deb9225c3c
row 328860 378 71544b880e993b23eae6c0f96a0ce0cd170d43e3a6ead9e576132115247d8fa8
row 332640 382 d022aac9fa3ee1d751c52c94d1125a27dfbc4c196e622fcf72299d3abde87e59
row 336420 377 84b745cb1a842f04d21a4768c8decb9cc89bf2731b620c9d37bc9a418c54f089
row 340200 367 9a52a7a9f68d7bc51bc022ad3bc193e8f3151ac9d7ab71ac5c23e4f33c72bab2
row 343980 377 92b042351da90ada32e20e66c5884bb92be1fd187c1dd8638acdcefb6f4e8e44
row 347760 364 c90ae730287c88306259d2dcd4c35e5eabeb4a6c7cd89ee7948f56a90ad0b4f4
row 351540 369 29161824607ffa8316ef8c36fccafab225ea7ab8254da903b2456bca2e3f3a3b
row 355320 381 e9f585a03e9ce86d88758348345fec27e1602db82ed4b538be1adb3b35e46466
row 359100 369 00841dda42c44b551504d708b6bf05ea03e4b335670f369c58efec20318ec0b5
row 362880 374 8811bed8585250db6a41aa326d0530c26c0d5fbff2f34031790edcb80cd0ff02
row 366660 377 db537f6d19f20fa2a79b2440ab8888d3f42dab7b390de7a90a342fe13e94d737
row 370440 370 6bc1e1833d11f777b26166377525c684c126780f7862e6de4fdcc4121c66de96
row 374220 376 770f775164f1486ad3ab1ce1865cc8b61fe9cf655c242e977092485c0779ed8a
row 378000 363 c6d2c038ca09917dfe6c2820016c405e86cea3bd43b02445c096641e64186236
row 381780 356 d456051e79478f336d30dccf1158a97dba1fdce92447b970c1431e00277d0ca4
row 385560 352 09e790ba0491a487b0ea411002335b63a7b87f818647dd1cffa5b6ae18aa9adc
row 389340 356 4a9144e56e342f399d9c28607d246d8fb392327cf9c92e3fb5d1247ec38ff3b9
row 393120 407 228e67742df19603c0ce7db16d2cbf7414d116096fbb76204fc9b41403cc413b
row 396900 363 8bef88925afb0412a0184d33db1203cf81fbf417147648d46e0fb0d011586beb
row 400680 368 80b1de021ca38ad82059fe8fad86c36596ba6bfbcd8842a28ab3393e53f0ae7e
row 404460 374 f987d29bd29d668f312c29f8dc164befe591553d331e09ce8955cdd69364fb82
row 408240 356 08ed10bdf99487f6130b3bc5eb298b33f3b6e6afc5286aaff2a4a5b4b0d9dcac
row 412020 376 e8a062d02628f9f23d121554b1db7392abfbea35d62852b21a1d7cf035c9cb29
row 415800 381 7193c25ca35f7482990f30c9a0f50d6ee5f0152b888ae315b8e89bfe1e6aefd0
row 419580 372 c1e4fb88c02913ddaa3c241a4bf8ce89e253d3c27149a5533e0c9fed7f88b2ea
row 423360 370 7f2ac506b59feff9308417632d0f8f30c27cb5f83212152519d1f6639cd65285
row 427140 375 d5adfb0c05c35afca9e20f48cc18899b50becfafd0ee99f59652e9598b0e1067
row 430920 391 99ca96c7d6d8ea930873c0263a8b49feeb688a47980345ef51ec0b73bb2e1a00
row 434700 363 624f1e2b44a1821ae3ff426bb665096a59cfe0fcf5cb623f88d46ffe4fcb8064
row 438480 402 3c9d47a4c3f6eba7c04c091e93f60858d2321c2cc6f36760634d9359ff2710bb
row 442260 382 6f65bb6821935ce2d6cfb00e79214f8345ab6311bae065c3cba6d7b074dbe725
row 446040 367 34f6b6eb843a9540870ac9b2474406838a5f0428768623d56b80390a1033b9da
row 449820 416 34a6547db589a408d56bf5bd15bbdfd77548613da1dd6570babef688fc164cfa
row 453600 411 3375ba4031f8286f62d7f3196d9499d5c59826728325f89288c76feef5a3093f
row 457380 376 f03c690402b5d77345200b9be60974730d966fc54d6b771638950b3bcee08a7d
row 461160 369 86ec73ca75846ffa638f225926c7dd7e1432ea042f3e16dc6607650629573c22
row 464940 389 c0eb0cc953389c54b94e71230202c67bb3a6eeaa11a1cf855aaf218e1713bf78
row 468720 370 2c118c358c53be9826f4dc543bb84102b83a251f11327b15bc89a6a3dc131e34
row 472500 371 d5aa720c7bc97d964d15907ea82701a22e09d61040b596f4fd3d94615645e905
row 476280 385 298c6a7a2c7dffdde875c1993e1cd1049b4cc5732296181480f8f482fb2c7bda
row 480060 357 094f40e6bc4e4bf55f56ff6abfd28e8423548cd30b16f5f606798dd82671184a
row 483840 384 d5bae33419a683d622bc81931402d3e38e8f0a8072335ff4b0dd0e3386c631d3
row 487620 352 72826426c1267d68a63a5498113a155b28a52be9644c2497c20921ff5169cb51
row 491400 383 e4240a26e0c45ec03c9fbac35d09d382778210db0fb32f86e8f22e78e5b70a0f
row 495180 360 0bf5eab85cf5cc0791dc72ac090d381279a4f0b93b306077bac1301b618ca342
row 498960 359 ed63b0dd7d85b303a442e2c3a2a97113117c44abffaf6e969e51d5e6ecfe9a05
row 502740 376 e2e3bf105c8aae5c633f0eb972f58941173e59c677407555426eed94b2fb449d
row 506520 348 85126bd937172bf417aa883bcb6893c52e5a5166c3e968aeba6cd25ae18df75d
row 510300 381 6fd07334a0c59018a57c4b4493a848b8901de7628b1c87ab61753993a43ef371
row 514080 378 9258c069cfd5760039c06ee08cda8a19f0b85e377c5cecdf97beede28d06ea17
row 517860 364 2f1f9e13bae1849e55257b00d61eed4a2775444bfffe41980745aa0ff3dc6387
row 521640 352 eb980836487fc6574bc761192ecf8b80d6b49c3c5d91757b900bd4bb2053351d
row 525420 369 d4218d14a5322f2069d0332c3b2507841f738404d42024c76c271b2ab81df09d
row 529200 361 1dd3308a4cf166d574a6d30462615dfa081a4e854bf5c595ec8983179eb0ad2b
row 532980 347 385ea9208e4c82629a4cf5200676d1cc1def3084098870c9d939403a65871fcc
row 536760 359 88a0a229845d05507bd6ef3416732bc5376788379a9c5ecc7de37f473f45e53e
row 540540 361 06e6ee416922affc03bb62751df83c0f4cabd49928ceeb30fb9ce5700b5202c4
row 544320 339 ed724b8dc345f9c9500116952d797bc082b5a4f634b7175ceefddb3bafd125cb
row 548100 340 a55aca0acb48e50f93f25ca076fa186c3abf0a2f6b217f2b46c18f67d8c11a60
row 551880 364 e291d4983fb1ba5ac4aa0709107219f472392940e6becf6489b558101e41b1b7
row 555660 324 aac58412189626d7e28d9e30a7cedd67b9f19db3b0fe598909f7844c64717214
row 559440 359 5871d7e1aee46ab55613da33e27db5a65106dfcf1e834913011ce8427bf68f26
row 563220 359 9af4c612eedf25bffc6c9eb9430e4dc999440bcccc6b043b5e766f3ddc27fa8d
row 567000 384 4dc14a6d6853032d517d2c18072aeecd7f4f78803da633b56593f4dd4cc255f8
row 570780 332 fcfb364ed5b7d803cb469f57a922509fb23aaf22270fcf2032dea4f51f6ff3ca
row 574560 382 71ed0c0f4526833d01cbb8e18e22a381ece7ab89efa99fe370a25cbf6c6b3a8b
row 578340 381 0c677dd4186439fc48993d76f16043921bcafb6a7ab4b70e61cf9db8fbdec785
row 582120 372 924ff5fa8ea4ad55e3f32d4125953f3a859dc89b44c556ca4a1014cdb080187a
row 585900 338 f26f1c64a818451a71e8413a19c05557dbb15cac20bdfb3528ec5161c879078e
row 589680 397 226e4601d46c34be2ab3cd4e609167bade22c6e24236baa090c9417fb6f2d6d6
row 593460 372 6f815311e2d849a720de0ad39f21c434d8b66ca7b61d0623f972d5f06cde6599
row 597240 408 ce212c98f8fc1714e568a076883136dbdef75adedc2dd025314bf86b28b605ec
row 601020 387 696c2910ba77c883320b051f2ca51ae37a3f2fcbcc80b86718752c87672865dc
row 604800 425 d1532ac6b3ad77d2281631710b194efd8de9a89982e512b752c1c5e5416f3625
row 608580 379 bb3f2ef8382802bf9b2eeb35317fd3c580293b29c2dac0931c9abb8db316edac
row 612360 392 76d25683123acd46f4ad7f60657de61a7d4d254ac0ae4d7a4edb809650aeabba
row 616140 411 6752ff77498c09fd541bd443fa9543bf8f6589ba4d96e5170852f12daac21c99
row 619920 415 2c1a4aca003678bc1063f7ff424d2aff51395d68d315038bfd5a0f47209ce6b9
row 623700 406 dd29e77deb4a84b355006e2c87204d008858a8447b00c53a138022ee15e0937b
row 627480 396 ffaeb2c1af1b623d3442d9bf83f0a1311e5812779b38f810c7bdb149b5308faa
row 631260 425 9dff0a2957991f1d321b291b78d70fb4eebc395259d65e0557fd2a3e5e0db0c6
row 635040 401 9502ac7e9d755187a76033d5fd4de413bbc1d07385513969de6d0a12a330e533
row 638820 431 8d6b0a2c2a10fcbdc325cb251ffd19c9b91a9a8e93b962b1cf0b24e13870d032
row 642600 408 fe066062000aa6323b182fe8159468c0ecccdbd29c410c83eb15cbd3ac1daa04
row 646380 422 f69965ea00ad987cb380cf7f2c44a237c7a2c097c613e177aad69c42f7053189
row 650160 436 83acdb585c3f0ecffdd4138c6b03e3dd31b60cf81438ee63d2073b4bec92c16c
row 653940 423 398174308c4ae12f85005b633e2b2375a1f3aa9447554ab9f27f5c04f78279e1
row 657720 426 d0068ac94dc74d90c0d21596edda9ee71fe9d2b18263bab1aba48861090c9d14
row 661500 398 057b8ee563637525b14f5ddb3ab12e33badbb355d79057a80c5abe4f11a13879
row 665280 405 2d88d9299538fee05673cb79f7612a3a0f7bb79f58110bec784ce431b2fd7e86
row 669060 401 c409eac2bd17a1e5e3a42fe1855b00638652302cfda84498858eec60026a877a
row 672840 402 3c36cdd3d8d9b6bc1056ea293d5e549ec6855a4d2541780475a40fc863828e42
row 676620 406 540221d9fd938e7c5793cb8b9b033fabb5c8e09b0bfa00c614ceeb87b93834ad
row 680400 423 f8da9928d7504276c77ff7c868447f792dd735c0bc02becca8bf363539ea6981
row 684180 393 e2ea5192785ef6b590e4b78b8fe065bfa72e618d0ef72498226380e2a4906e03
row 687960 383 c6412186bb9af63d39a4a0165cc61014a7cc8e428c12ceefe28ca5a4410da902
row 691740 397 c819268c9f24a8078d8399a77c8c2891fdfe62c280db5b654a0a1b5c5d16c7d3
row 695520 354 8ee964c8694e14347e58032d9312bd2381d65d9a36c903ebf0ab1f406b0e1744
row 699300 374 43001a32587e4d5019784bb9844cd4c98c720353ed36c1c025729cc2086c9c4f
row 703080 370 8cdbd798122f529a61348d9862a25c30e69621828cf579d99c310ba4892fbba7
row 706860 380 4fad0fbbd9627cda2cf6b55a1b2ed008a26626355726acca060129c786cc4486
row 710640 379 463ea3351be2bca260a915c7694729b93e36f81d441f4ce25f406468849c5118
row 714420 360 6976fbe43c027a2533d42669761bf31062ba8ab0c996f68c247f0836e5bfd2f2
row 718200 361 5e6b81fe3419cba22bf01ef80bb0d028b6475e119058369c437d0b9cc67f2844
row 721980 358 a52a668e3027c9d8b9684823b085cfd942e4a77e08536e3242553057b059d753
row 725760 313 14176ca770f24be85d6586bc4794632568685a8faace4edd9d2b7c32052af90b
row 729540 412 a816a215642360c9ab391868cbcba2b64782e9e7aca3fa7b65aa72589f7418cb
row 733320 344 64cf3b1c4a379685b923856baf8e1fa1396d164678eff356efa35e20833df7b7
row 737100 343 cd91569d70c574ff8f4de9325eae5cf44fc9d68b8a414a7d6bfc755a2a65a9fc
row 740880 350 40ee9a4ef2f9df7920cf163addd19ab5915d7abb57519b5e5453552d5b01475f
row 744660 299 0a687387522461e3a253798f4c231879b4e09996a728b98305596ab1956bf2cd
row 748440 318 a3b1816f9fa2338974f4c049be9cec6c84629e651820b89ec8725c90e0a9fd7d
row 752220 561 c7d631a6ac7b3a5055f49eb9f18e911b8e56006fb062a160860220be848fb946
row 756000 549 1c2d17bbd160dc33dd18a9de600bee8331e9e463cf5e67bf1a44b63c71efa695
row 759780 739 35994506fd972746a369be1f4a2e94d1ea2b96497d5bc79f7ef27c1c62c67fea
row 763560 605 461003947dfcbcc435fe26641fa8f599d533f537e248b4ac00652fdb18cc445e
row 767340 609 5ca89147eed8ad1c09e3997796720ae0062805620f86742b4fd89d0985798d03
row 771120 590 b9b6dfafa1d23036f3f2fe774a227fcd1482df91ac074f2a00a3d4af16ad6a35
row 774900 623 44bcb08a1e90e78a40cee9ca3bb06fab3eb4671743d19fcae432b20d2306f91d
row 778680 603 89bc5389b23c7cf99f222862833c11e7048097188007ec2c17f3b2d22a905f31
row 782460 615 55b0aa77889561cf000c0eddbdc932785f69adec2b3223d18b358b1a2f09994b
row 786240 655 24f17fcdd6366b20a3390743ee72c31414bf0707a392960814758c250a8415b4
row 790020 528 5921c96ea614a0a1b9b2f02b7feac424ddaa304e39b53d75ada427f24d16fc79
row 793800 594 0090e84ba2562d21a2c73cc632c91c5211d6ba06aea846d4dc84e03ff9a01a2a
row 797580 611 5fb26306e2dc5f5a266c237568b9780d6b0a275b703b6cb7cec8419ae42b8582
row 801360 661 bb55fd108bbcdf2f61e9f55a6ccff821406bb59bc2ba9fe648ed71982cae58d4
row 805140 718 563564541b35316d5dd6a1d0ff0d1161ae814e76ed0a2ebf4425d3cc3f520c93
row 808920 349 1960824b43debb2bbae2fd88f62502a358070873ebdc272b3e65ff81f68ffbe4
row 812700 313 f65905d6541e60a7523f3b6b3eb79095e67e2b20100e434d297eced18b02b693
row 816480 343 dbbc02f4b7278569cd621cde1bf377764ec1704739f3c721a9fa30d3c6f9c306
row 820260 348 0e809b4831eecf7e01e739da609723f4e5e2fb80ed25a5e200e036dc45b00c0a
row 824040 365 b1d8eef6df6e3b7799f7c32fcbc649113041165cc4b8400127e56b53f15f6c7a
row 827820 351 2e93f929aa6d34c927b349ddeae3c0addb20f38867395f4578bacd330894f868
row 831600 359 52f86a658aa60f365db14d69f3e1e88b7299735c00bd39260367dcfbb380e184
row 835380 354 c54309c72548e35bef639fe7f37fbcc4b84c65108c5bd1c48187d7cf80326889
row 839160 331 8a36f269efb62223e394d4816630d16c64e3621b41a9408de2cfdad0d8ef2d79
row 842940 392 ce61d065df4248557edb1d8ed353691ddee5cfd574727269d098f5574a75652e
row 846720 347 241027968fa6d5e5ebbc60208f0b125bef2f1f550f6b4bcd462e148f30ca9b46
row 850500 385 d8321d3b25c337b32c2d122034047d4d8465808c20a21c840fccc9fcc5e1104d
row 854280 372 d01543ba76af8c422a7a064e0de358a271efe7393ef8fbad0d1b1864ff570b18
row 858060 344 aa3a3c7976771e3d66ffc2bec25491be71c02b8ff5641e26dd12abc3959100dd
row 861840 328 86cb37e7d5f60c26871a95ce2e503ee5ce9119a6560b94bedae9f7adb38996ca
row 865620 364 782ab703a8d1b2950e148157111be5fa34903a1095cf8fc49e5d9192cadc977a
row 869400 387 6bc34970e033cec477f04b1c321ecefd26dfcac83b452db37eef67986dd19bb8
row 873180 357 7db4621d1b70861ec48425e742b7ab27d5b26e7b00e37a0e5eb6dbec5fc55e9a
row 876960 359 25effaf8368115ffd7e66959b719a028056ead5212ad928af8703d6d19c5cf61
row 880740 323 cea2f0db213c97ceff394a5f2d0800a98e49b15a8313697e6f2af77029e2d106
row 884520 385 1fe8a9a2a82d89630178c556077e6bfab05dab71e7432a3fc392d38671583ea9
row 888300 351 95080c42d275b7ec726d1f146b78964f3aa24f65e6705bac1e85d089c0130c6c
row 892080 348 b1dd86cf57aa1d900d37666002430e8a4df72caa6681210e3337c25f9f76253c
row 895860 360 cf2a62168b0beac52bf187f90e1e6399e66132a806939d3c1d468ac8dfe3cbce
row 899640 351 a628c7667a0cd43e6e1e695863f0098523e93638a753cf8266943629256824f2
row 903420 350 6b3b5a4ca60138451dc94e37e061bb40de5677450674e699367e2c9c1d0fad12
row 907200 339 93df256f44657bcc16bf55123719b301860e4cb90d85b9b4310a39a0fcde3250
row 910980 369 5a3a4e7386974ba00eb66eb7ddd719f7db393f127bf0e71b0103e8500e0190d5
row 914760 306 b0c495085bf80fdefd388fd7d7e4a64e3d2015d566080f1f5bbad03c17296cb3
row 918540 368 53790da4d5af2b6159ea97b71364e38d90b22a2ca3e4523821cdb6fa6cef0f5d
row 922320 305 3ffe4c1e55e35af289769ee5794aed0397ea0f14815d2655a9a21faa90d5dc77
row 926100 354 1e9e5a8c4b2cfba6bdb97e1b254e88f0dfba9c35c139066e310c055df48fba3d
row 929880 303 13076667231b6073804d81c8424c1d22b2974d08b678bbf9e4b59251dfa84b8f
row 933660 304 f536a319ad976f61b62a54832769020a3e7040a586ac6c23068d710f3f43e162
row 937440 322 f862e51c67748fa06396cae69410878e6f3ed1b012f79184b4fbd14d17fe8955
row 941220 293 bf2354bfcad9dcbabcb0b4793a7eb3872de9927d059887301416d6e5041f7d9f
row 945000 303 b2fae8ab2dcb4020d0456a25847a42d5344587db2063480bd7ea85a8440fdae9
row 948780 305 f648518625bec4acf3befd7cdb1609740d1816e0d026e7e432e15dda17d65354
row 952560 336 4fefa6d665819bd693dd949a502dedc9842743e3a950da72f2083155d3141638
row 956340 338 776d40ab97489205e0b156d088c91d6d178d4d4b12809dc48493fd824cf33894
row 960120 268 aed1050ec66546685eec7c3ea0e0b373bb9bc63632d5627e76e0595cbfa74500
row 963900 274 1058bb6811c01f7e8536c5852d0625751d973a50e6f95a6caae803a68cbe1b36
row 967680 290 05ecbcdc58b3812a8434dacae3c65d4847392224a0aa085ffff05728635a80ab
row 971460 279 97d3868345c30004dc19605e69c4e0c6ab84283eea8202af9695e6d4306d2e9e
row 975240 315 f87db7e31db354b971cb2ebc7c350eec4d83ec66df0c2dc92164250792bbf5f8
row 979020 306 9d469f9fa30e04d8149492498b1ce24fdd39693442bb0d37772e3a2db3ff8332
row 982800 304 c19688cd19fa8c13bc92d47eed5ce57921f7fbcfb832d47c5a3a1735d2289a0a
row 986580 257 dc4a9fb98f2a5168a8fcc037f2113d9b96f067bdcb1ccf0aedbe25d5a61f16db
row 990360 312 b417ef33ab2ccf4b60ae5b5203da734c2a298a89587a566afe04baff35b9440b
row 994140 288 87a464cba1f97243d1c835bae58c5f3374ffdcafb3dcec604fdeaa9cbe98d96a
row 997920 290 9dbb31f2dd862567cefb91982df0cb1674048a664178f797fddcee27fc281486
row 1001700 301 9c3174843712c54c6bc29927d9f361a74721df4dcd2030c6abca51bc4d93020e
row 1005480 319 1353ec4a5e0b3434c11e12b746033aebde83bd4388b02c26c2e3b103184cbb5e
row 1009260 336 3c33543da82da7ce017dfc4a33588499a9896793a94f45343eee9e85c4386906
row 1013040 321 7449ae11d371d4dc6920b4a4c4933ff970c7855f90de49315af75eef74a379a5
row 1016820 283 f4d65c74ae073c9760363fbb17953dd69d4d4a1aef798f64b760f7443729a8a0
row 1020600 307 fda93141ef90ca6d9308b704dc1898aa20d6d5551dee97a009d7213a6ce7652f
row 1024380 574 525f163d383b2161b92636b81d47a4fa3951d7cbc9ec44e1b5a6077522f76817
row 1028160 509 5892a200054ba075f8ae8ead2ead80f75445921a9a967d4e7250c9279710c119
row 1031940 577 9a6d77ca872bd911b4f0b56bb143eb0f9a76def8d1b028dd1a838eb338abcd08
row 1035720 533 a1f16f454953199a7003a56042d55b74a8f19f51bfb61215260860c077784985
row 1039500 563 b6f528ff28577a8ffc49fe9670cbb967e349bea122a82b72985d065c5e88c2f0
row 1043280 579 6dfa2d79f790414f32f5d9cb75a7ab032642a4fc483e81efe50c3a16da5f949a
row 1047060 588 901ff8f029512b4bd956079d6f1a3c417bf449dd119cf33463153b60062bc96d
row 1050840 602 96643605a49f4279d4574e0e7496986dabc7e9ec18caa824a94a4e583d438fad
row 1054620 573 e1c7ac72b735f771d7471bfec7f128e6f7c98c9d93634f09b7aeaf88c83b7472
row 1058400 582 3c0fa80c4a6b82550fae944ae2505f5d7f65c948032b1b77e7e654882be3ff32
row 1062180 633 dfeb5cb3a3413ec41756f506dd00f2c4956918f1a1aaad0057217e69a164e859
row 1065960 638 2421d3ac2488bf11476a5c23543bc2b6760807ede070b982383e7f9ecd5a5652
row 1069740 618 40bd995ee886037e54a2af9030f727e4a6f1ec99c4d27169b5f492ec8224ef08
row 1073520 567 81bf80d37044f56a47af664260129a80e6bb5e812a2749731da130df7e259d15
row 1077300 555 5cb71437cc38c96b1df652bf9af4258c75f6d823ce2847a2e329706be2271dc5
row 1081080 633 9da9cec5cff3c8f6f3eed32131e9713c056a0ca5d18fe1b8a77f014440473ca7
row 1084860 544 078b9712a2ef2982b34b2732b506bac3af15fca9fec34bb9fbdf9ea3709a3491
row 1088640 589 b556a961c247c61d4740f7c5f7730228430135cb9da449aec6e27b0862b246ab
row 1092420 563 10071df36a7ad5b29e9f87e9224b070b2b980b33d3575a555d86125da5067ac7
row 1096200 562 e25a2ca0aca8fe44240a04b3b9331dbaac689ff3d0609a6f1ea0ee750a7cc53d
row 1099980 613 f0881804331fee33e69efb9f78cb5d4f111cb2464825630a18c6dcda024047c8
row 1103760 624 03c51dbbc568efceec203fcf4610be7281dc8df4c15b5f8c7403b9b7720b0631
row 1107540 600 9b04e0d95634fe47788c0e59ce1cb336d255c12b27d39b4de2e0028ea97615d6
row 1111320 564 f50ee7addc806343d315c51222e091d9445dce242bc90e99f01f6899496a4938
row 1115100 574 60cdb8616a8d6f8f6f665af4259902780c153ee590cbc2f21b963453febc0552
row 1118880 591 e4d2a6ea94d2ecaccfc12b8cee689dd5fae576521ce64a74f2d4fc3e0993a0e6
row 1122660 589 1ca5ab50404fffd8d393decc2cca19cbe0905037de5fd161b1aca9a8d77a6a74
row 1126440 604 4112caa495451f2ab4203684037703aad84ea61e69e7ab9e44442dd832f3372f
row 1130220 629 4b1d35102737a374f0ada76e9b328f693d06a7d216f7478e0f8103739a70a53f
row 1134000 641 e9f807eadf3617050a496659cf5e9c87aacae8aa0bf40cc233f74f5033e99ce5
row 1137780 590 80a53d7fed9726acd9c99844d669c3edeb7bb4ca6d239d2380f1f89dfef0dd2f
row 1141560 606 b12ed4b45f55a709c47ce8e4b4e08ebf40fe6641e50faa98ba68b17c3d301a64
row 1145340 598 55f0f57cc01b73fc7f9bbaa5d8364e2dffdb660428c535d8a55baf9802a41bf8
row 1149120 508 d931ea436106fc4dc2ee3e00efe39a3d82edc6ded9a1bae185fcbb5b42908227
row 1152900 535 a2601665223802656a53bd2bc38b85b4e415a9176d9ae1525856513ccda6e599
row 1156680 551 8dc745e318eba975370bb060ec5dc97485301ef6854ac41ddca8626361623d41
row 1160460 554 1f88de45a7f4348a193ffdfaf05f044ef142452fad2535c27b58a99aa94fe8e6
row 1164240 548 ce7986eaa441694b62afaad23d35addd0a2c8270a0bbea2e9a42a115ba34acb1
row 1168020 591 c350f1450ac97c63954cfa2b69a54741a15a7b2c3da72756e7231e10a8147f72
row 1171800 578 27d145299d7310686177ed2a172c66534fe2b5833abd1627892c3623070890fb
row 1175580 580 241bca760a572567d6369e8ffc86e33076e4f9b2cd10c42c66716472d6f873fb
row 1179360 576 8b787b2a575d79c0f8017c6b01cbe456de5c77acadd3f17816b18ad926ad78d6
row 1183140 574 03f6557b4ead2bf46703167e19bafc1844788934c2db6ce23db00f3d5954dba1
row 1186920 366 b59ae3d5dda31c4b4b75ba832f7c7767a8cf13b950deaf3c75e254ddb84b67c2
row 1190700 422 a5441fdd1d4b431e1e75ed1208ba5b5d935ab0fc7da1b47d397f64d37d2b930c
row 1194480 401 1b9889bbefddd874d8c4ffa3fd68f2fa0a3363584346fb128dd5023154cebbfe
row 1198260 384 9c741c03ed58acd2f060ed985500a4007172ce0e5ae5a25cd49bf1ad08e87fff
row 1200440 1 74192ae2a9a6b33180eb58fd1474b37c6a920a38f16b2a3fce07e2e348fb013d
row 1202040 384 17b3cd549d4df0c59675e6c3542559b1eab6f7c90a9a372881e4d3be2bfd8a77
row 1205820 397 c5299d422534b4be10bd29a86a7b2fda87b67f6284a38ab3ddfcade3ec83989b
row 1209600 386 dcecfdb76aac18d0bb6c9326618441dd32f16d72dbf18c71f0e7b6cb2cbd3657
row 1213380 381 7a666a834b86b39fcb2421f4fa8ea28c7e5e41abd2f5a2ae50b7f8ef2f6e4a5a
row 1217160 385 3b844845ea0c4d649e331e8bdcaea027e1c14d96a38477a15f3fcd8770c31543
row 1220940 370 de316a6925294514ac87330d5572f2cd801bd6b4de8a5c76b50b67f824405f41
row 1224720 392 acb22999a9578c3a3df28141c8009fcbfcf07f56ca67ab1dbe7d4a34bef9b4d1
row 1228500 403 e10c5148257a713d92be38822aa953ad71a591255d6060fbf14ce0b6970de8f0
row 1232280 376 f1c50b2fc0a6c6620733066396525d18a55d84ef27c23081bcb81015d6d9015f
row 1236060 408 a654f258d50000ec7d55d1e49853b9beb4f6328b1c93b7b63ffd4788df2033ac
row 1239840 407 ec9e407f1c21d224e4e64aa8c91daea2c811beec56130ee2bab051dc96ce4326
row 1243620 375 529e7ff8e3a99cfbb94b0aff86e93151c1b47b35909cbe66dd30b73ad86ea990
row 1247400 369 29d459bee34882cbe21bc365a0a6f4f053179bf25a65f4b7322944467fe5f2c4
row 1251180 419 a9cd491db984f52fd5a99ef6a11e4296112de2e5fd7260f9aa10a6d1564c37a0
row 1254960 383 8e5866bc43338e0ec5a70f0ec8eb207e29c1da1af32ab9eb69c5fe5ada1ba920
row 1258740 405 8eed0dc1e78ddc5b6b634c9e879f8dbe476212811db752a296f6bae23ee9a0fb
row 1262520 398 a18563e8593af73eb499c81b11157e7eb83319a3c942adf212f6effab5b6bdc1
row 1266300 396 8ad75122ba4f443671bd2612e0d6d6912232bed68754ccbea033eed67714dba0
row 1270080 410 10853e4f6748bed9c1eaecdc7a5dfd6e22a9e7fa1687f7d5b19905902172f343
row 1273860 370 b00c8bbf6a482ddd29582fab271bf0ad87b42dc816e1d52d40768507a63a6d65
row 1277640 442 0a7597dfc6caaf3227a91c453cb2d6e94f24417d5536a0c245a93d557a893904
row 1281420 404 5a112dbfb81ddd72dbae387f6b9e5677a9c2185be379aab845cae21420ee48c6
row 1285200 392 e716ff20536a8342591d7a19112ce13083da7df9dd8a0ee8609729cbc3c0e424
row 1288980 360 160036667a39a562d181c9fe6f6a248f18a3e64d4e69aeb701199ca3af701167
row 1292760 410 4d7d9eeb69fe4881d4b08922fb9b4ed76465ca906199ab76a72695eb6e93a191
row 1296540 359 4aaa1bb4f6143774ce9e302956f8eb2eccd89a972b6f34818d25d5e717aa390c
row 1300320 336 72f275d580939c683a412cc727c1fc3ad45cc8aab353c780eb002b935e379527
row 1304100 350 1b736f0bfd33d002372db59a6ba5d8dbc112b34695a7a673cd469a2640d395ac
row 1307880 359 ca91d84f0a1b364285de7bddb4dced0c601930841eeb626a720833f6a9bd773f
row 1311660 375 a5a593cd6c9815eab76b1402b6088c81bfb76ba3bb4faa7a90999536af2e389f
row 1315440 398 8da702c8f178beb57bd56097736f4ab5fda1f26226739e642ac38f56696a765c
lookup 3 16
cell 0 8563 ac00cf8483d60967 dSotF3c9EQtvNC0Kbi8uVjQFfnEBPi1ZFE4BChx2cQFgUEMef0V+FQ5uY2IXbkh9QlgWMRoxbhVqQE5XfjRxIg1YBRJCRiknc047JDA+Mjk2MCs+Mjo4MCBNWA==
cell 1 8575 5bc7a8567deb9180 dV8HTz9bRmwufQAaWWUtJmh6KVcccA0jFwxQMXAEKVdZQTo0ABJFEzgzYSsxJgFqf1glamw6Jn1OJhksRkJYYFllRwZyFgtsGBpVJS85MTA8MCg8PDs4MCBSMA==
cell 2 8663 f4c5c6e1cf893231 dTwIXmZMFCwiTmIhHikuOy4cB3YYPQEFNyBRAmUQHBlxO3JmXiN7XFEufgdGY2RGBl0jRRBwCl4/SSRIWEdxQT0LQkAZIXJ9Jj0/OiAhIzk1PDYwIFIw
cell 3 8680 8e2f1d82cd6fa10a dV8HOhUVPXASZAM1EHdJRxkfCGhRB0xUHileMVFHe34Id1RcIAAJQmodGRJFNHdKb0FcLSAUG3wxFTgkU0J9BnlECgloLhRyCgd8TAsIDQUSARsLDwYAAAAAAA==
cell 4 8695 db49d6c0b94cbd62 FlBkext9LnwPa0VrWkdEOhEzfAs0UnwWKxZ2BmUWMyA9PkZHciVLPy4HbA9YaXQ6bRtLU3F7dAJecAsaPws5cxxfZy94JDk1OTIwLTE5NDYwIFIw
cell 5 8708 cb43ca15050799d8 dSotF3crVzhTE1MqN2MyDXJ4Hjl5OhpLbAkSb38ABDcZHhFZGQ0SAyA1ZRwZHCwqQFhGTgkrXV0yQCtZNVh/KSR2WnNAYnpwSR5ZCBcPDQ4QARQCCgcKAAAAAA==
cell 6 8581 33d3623c3eba92ce dSpYPTkld28KZVNAbjVqIE49OlIXVnFJUjlSInN8CRobcA1TRW8hblULancONCYqOCY6Y1wFXyRPRHlpKwNaZVJhXXRPIy9CfBBgPzQ9PDQwIDsyODgwIE1Y
cell 7 8609 8d9c245801f02768 dV9yZRIvS3xuX0d7Ino/XTd+YgQVYjIoNkhXSDhgRQ41QVVGUTYvCEoWbhNkXzAiTVwpVisDHy9NcH9jcxhgSyFLDSJVc1JcLC5sID0xPjAwLT40MzYwIFIw
cell 8 8642 1fcda5de943ccb8a dSpYXiARBGYpeFcOYUdUM3tiICQeWwM9b0VeTVdpPENgb3ctd1MSAGpnPDgAOwtZchQ5fCQzAV1YS0k0CH4BUlpTVxgNWQxFMh8YAQgBHhELAAcHBgAAH2g=
cell 9 8598 4d3032fa746e7eda dSotF3c9Bzh2Mz8KO35rfkZiYwZ7eTYeDGR4dDxuO0oELUgsVgtxSkNXUToPTHstdhwJCwZhIUZvCxUudCtNEwVmZXgqGi0FMwELDQgIDQ0SEQoFCwwEAAAfaA==
cell 10 8468 058a85fb2f4a0d09 dV8HTz84SWtSUkh+M1YbQVZyUkVOFUZRShISZFoqDw08J19fRzJMIBslVSRdAE1HHDxgcX04HnteXnoYLVoCWx0xTRwKYXdODiRGAQsJBQIQEg8IAQQAAAAA
cell 11 8630 328649b20a882d6e dV8HT1xUInx4UyMEH2hmfEVyGgEZLAlZPmlCYWpGOwZ6QmwceHEYKm0HOWcvXDsWO0w1dGdqKWkeZUpIM0YDfWoOPWwKD05ZHhpREA0CAwIQHA8KCQwAAB9o
cell 12 8598 e5e0c54313b9e887 dV8HOmBcH2BsLQlRIwB5F09vIio9eHFrQXIfWw4JI1l4Uw8PCzc2czxqbAUWNy9cJyMNAS1OFVhUIUZMCjoGBRYGXi98aQ9xS10AGAIIAAUeEQMDDAkGAAAAAA==
cell 13 8724 c9ee8060794bbd19 dSpYSHAHcVdmBEZFSHd2C0NxfmtsaBwCMF0QInsOHBgGCUIxATIVFi4SOxkFcwV2Wy8tNQk6JyRjRzBwVRcWezA7NnNNQHZfeT8fHQkPCwcOEBEPDwoMAAAAAA==
cell 14 8634 00e5ceab7481436d dV9yZWcFcE4zDlgPUidkay9TNx88dCFsB311UB40GFQWPxY5Xl1hO3wOBWMkKBMsfgRDRnMcS3sPD0dLbh4pbBpVGipPR3lCMmEOGAYJAA0eAR8OCwkKAAAAAA==
cell 15 8656 2fed230bdd2d0c52 dSpYSAUtSgYiYSk9dQkle3wdIGtWaDxvWRMeU0U7QwoDUUg4dx4ZaQ0RZj80JQU/FmhUFBJmA1VkODQMM1dxOQphDRYXIDI3e1grBBwJBwgcARYBAwUIAAAfaA==
cell 16 8687 e3023b300ae07fb4 dSotF3deCFxhVyI2RFEYKkVCMRkxfA1TbAYtEhBbDxNBZzxtNWUTJytPa39WUXg7ahhtG31lE1xtRDJnRwFcOQIxHghWTjgJK251Pjo4MzogODY0ND4wIFIw
cell 17 8689 444775ce322f702a dV8HOnZ5MT8demg8Vi5LEXBJF01GQQ1GWB0wGjZ+BW8JWx05A1xObyspBSlaamguSBMRPEk5TVVtJgNwYiU0QEQmR0QDAAohPDA6NzYoIScyMz82MCBNWA==
cell 18 8637 d8b5fd8027e65fa0 dV8HTz9bJXVvVi0xdm45akRfW2VZYRFxOit/e1IjYVIibjsAdDYAX3gCdnMXIStyNVVyCDcGMC8+eX4KEz5iNnwzMy1TDF04J2stOjMzNzYoMTU5Oj86MCBSMA==
cell 19 8615 5aa092754b46cc22 dV8HOhUDGC8wfmsBfS46GkBEdmFtEi1jXUplFCBUVkBCMVlsQz8obktBH0BRUm9OAGQlWm5DFW9mNA5lUUQYcBZGZRcNQSwISzI1ODAxNzUqMTswNzk4MCBSMA==
cell 20 8604 0bb3ad9502c28bf4 dSpOe2kAcTRZDT1rUwgTKhlRTRYeeBkSI0oCB0tyUxVFZ3JWbDwdX1RRHzN8IjEbRHIHdUlYLnkIRnokPgIUdVhRdhg2CDRXSRoNDAQIEBgLAgcEAAAAAA==
cell 21 8588 c4011a4376bfcc68 Yw8Hant4OGZyMzlEdiIoSlx5TCc5YR01akRqLzsKBXgnUAUQezpmYHwdWwgRZkxxcV0rAjh7CmF9EwE0dWUDfQsWC18gHRMKCgMEFAEbDwMCAgAAH2g=
cell 22 8722 4055d8e0c0b615a4 dSotF3crInESfkdPCm99PzUfOQ4RSxYHVhdDbxB6bS9HUxUOHBYXNVIQB3Q4LgkWIDNJI1c8UG1pYHkeSTBZBT8LB3g0IXkuPR9ZCAoHCgQIAAoCBQwIAAAAAA==
cell 23 8576 3edab1d5c188c8c7 dV8HOhUDGDkDESBcMwA5WXdJWmhvMhRBGB0PYjkaDmw+TRU1eDUXMxonC2BtPToSdhVFYUJ+W1sLb350IBMWfxNiICt7V20NEmBSXxkKCg4EEBcGDgoIAAAfaA==
cell 24 8585 67773e0c9a922cd3 dV9yZRJMRBgLRApaXV9EdAMiY0ENJxcYGQZVYkVtAD1hLngvF2BqQy1XIzZGIBoZTkcmdQYmM2ELTFxeFWkhSipHRTMuSkBTZnAnNjgzPT4wIDk0PT82MCBNWA==
cell 25 8325 1babf0a9f51f7b90 dV9yEFsbaA0TPklILnIvC2BlRydaexIlBH5hQxkWMRpKSxoIBVE4NCU5ew0ganpkNydDTCE3UxoHaHt3OwUaTygWQkJUb25UVmAoOzkwMDggMj85PzIwIE1Y
cell 26 8441 76cda39ce03569d7 dV9yEDhhUxoKPiV9EUxFQQ0Qf1NBRgURcSw8WVQVRFcjXTBifQEJLEI8PVAZKS5hPEwQbUQqeQUKVjJaM1p3GwRzTERXfm8bARwLfjI7PjsiISg3Ozg+MCBNWA==
cell 27 8738 3b659707ac2e3881 dSpYPVoqE2kaaUoBBmIrCQZ8R2wgDB4OcxsJQjUfPgYQe1gZMWJJSUsyCQ5CMWAoKghUFC0ua05+aiNqO3I+ACYvCQI+ZhFjKGRkFRAKBwcOEBkACgQGAAAfaA==
cell 28 8710 8446c125c96dd1d9 dSotF3crNEJvMShuEkEteG4uGBIRDjQ7GE0tFwwZAiQubhZQIQkgb1IbMl4RGw4maW1Fb15Ma3pfXjhpZREFLiMIN1Ufegs1ATQVEQMNDAwQGAkJDAwAAAAA
cell 29 8867 929f2bf530f5d027 dV8HTyl+bGR5aFEeM1tJR2JsahouFkcHKSkLUl1mLQ8hYkMCQkd4WQZlXEgtBglxcS4AbW4Qcml6dzZxcSM1DXxnEwBkeT5yBXo7NDUwLCEsOzA/PjAgTVg=
cell 30 8614 d2d10feea34e6440 dV8HOhVgYgJ3AxAVWVBSWnhaZz4MGWI3XVokRyYqPGtwWVI2WGIbYgRDPlg4IHFLaVNTOhVUbiEcNT4oFEdXKmI3RUdZfhRwJ3MuVAENDAwQAR8KAQEKAAAAAA==
cell 31 8626 248ef5062178701e dV8HOhUVSC8VXgdUXzhZBAtkFDYQN0tsaHFVOHJsWmkPe3pqFwlsPW0KX1VHEXtFASseOmQaOVxzTQErE18ufEkbGzMVSGsECRk0WAoMBwAUEQUJCQ8OAAAAAA==
cell 32 8630 facab3e68602d046 dV8HT0oSZGpnDwVUDBsWSyMCNUMhWEEoNz9AbytrBjhlWTwyABhLVC5KQloKZGsXeGIYFh0pflw6NAJ/UhRtSF88PmcYTR1LXFoWAwYAGBEKBwkEAAAAAAA=
cell 33 8628 41fc3d2645026fed dSotYl0QBgkNV0MCLggjcEo9DyU+J2daKjoDEn9tK0hjdH1raQt/cCw+I3RvV3ceQR00GGYbSykHMxBhI0QpNlpNJXUzey5vBGkPEAIDChARAAQAAQ4AAAAA
cell 34 8641 c2dd112f9385c4d5 dV8HTz84Xy13PRhTHSABAkZlJjo6UmciOA9YRi0YbF5zJ0AsXjIZb0BUexNuNFxjH3x3BXJAOxYgWVwuSR9mG0NLaS9jbiscAEZgPzE7Mz8uMTk9MTo4MCBSMA==
cell 35 8651 0f98ceb5a1d86254 dV9yZWdwORkJKzhCbF5ZZCt4aWZNPEoZZSBgXGVjTnEaEhcNahhMGl0sdEh9HDEGRUErJTlYJn8CfEpHD2RdNW1HSChOVit1Vy0nKjY1OiAhIz48PzwwIFIw
cell 36 8641 d45a6b36041ace3d dV8HOhUVPRNoPGlQCwEkFmACOhYYZQwXX0oHUXZJe1FgEkkOflV/PERcLkBrLWUGezIfXTlYeD8TEkg2AwANNQIRICEqRi1BVEoUJC04PTIgIS89ND8yMCBSMA==
cell 37 8491 4bfd7e0fceb5f30b dTxrMnhxAi5QcQhrUztBOnFGL00FJRQ1Dl8+F10LX0M/I1J+ORg1Bwp9cFt+FW9ODn9pSyJ1HhJjbCIMaC4hPzBsXyVkVzU7MTM8NTYwLDwwPjowIFIw
cell 38 8796 fc3c169fe2dbe4e9 dSotdA0GZX51UitNJhRpcmBaWQEoQFkpG319ZTBeXXtlPjIzHVIXIkBLDAkoK34iDg4xShxRNE0vSi0oDjNnfBctQm8cQFxfHg4BDxYBGgUGBgYAAB9o
cell 39 8686 7b3c4b2172ada08a dV9yZWdwWmR1MEEWf3gHEjUIChECT10fOyouTUcGeAwnJEo6VyxnbS1cFTIcNS5jPhdxN2cUUiBnTQtBRlxWLVRvOT0Eag0GAA0ICwESARgOCw4MAAAAAA==
cell 40 8701 fe7771727309c442 dSpYSGZBQn0Aah4mZxwwUHM/YAheJx0uAA07MxUOLGhPAhttOjdce0l9VSk9TnBLR04hEBR6C1UnCyYzMW5kIjMSHkdSPA9LGWwtMj82NyIxPDcxNzYwIFIw
cell 41 8641 1f85617f53e2ed09 dV8HWRoEYEIIV3QlSX8pXFopfXBQCkIXLGRzAgR2e3N2Jg8Tem8iEEUYdAJVSzAsXioWNHR4FCI9dwhOZzwNDzlrHBx8UxQubiE9NTEiMT45NTcyMCBNWA==
cell 42 8427 81855fc0b6dfbece dSpYSHByTTwwUHc1H1dfaVNZcz06YnsWCgYmVHhAOjgdSHMLHHFAL2Z9IjYZIEIqHVV/Yjc2EAYNKwFGHAkxFQhmWg5zQmRoFlBlPzU4MDgwLz42MDAwIE1Y
cell 43 8656 7c4b84b8f558c4e8 dV9yEC4nYFNyVktAdTtJd0hCFWdwahA7PQhldipYcQFMciUCYGUFPE4ISUs4cnxefQZWF1gzTRVlTHcIfghAJWo9fHwMLjkXSSsSFAULAwYQHwgNCQIAAB9o
cell 44 8628 e530467b5391e56b dV8HOnZ5QFMCQl5HNBdGIC5VET0ZAmhVDnIeMgAjAx8JO1Y5PWNfH1BdLg8GaV40JQpQeBpXLgYrGgNrZX1vIX1qZzsdIXgxb0sCCA0CCAAICgYJCAAAAAA=
cell 45 8593 ef037888d9ddcc82 dV8HTz84KnJmMFY2OCAUXhkBEW9BOXcXC1lxRAZ2OWJFHVl5f3FIbkxmaAFtcwFEbXthYkldVVFHFwRVQiZcDglzJ0hlXlIfMhxvPDoyOyIhJjo6Pz4wIE1Y
cell 46 8603 44b163757286c7ce dSotdHhZYjFNODZce1gIa3YDNQoKfUVlBSd5CWJsHjFJZkVVGAURYER4XAV9MnAgInA5RXsxJ3RcMUVsfDEiR21nSRxbCGUaNnorMjE0PDApNz02PjAgTVg=
cell 47 8611 79f59ac04936c863 dSpYSAVOMCtzLzlHMngjEUdpdXlTIV0BJ38IVjgYJFMIe1t1WUJ+R0g5PmxLXQNZCUJ3I0crOStQRx8NCRNOSGMnfhhGQRZYBxFqNzE2MTA8ID81Nz8wMCBSMA==
overall 2fe93551941d19c875fd718e84375a05967cd92eb95da0678c334f8b813800fd
