# Generated file, do not edit: base-layer digest of freeport_azr_fast/6_final.odb, written by
#   DB=build/freeport_azr_fast/6_final.odb DIGEST=eco/clip/base_freeport_azr_fast.digest MODE=write env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/base_digest.tcl
# (make base-digest-write DIGEST_DB=build/freeport_azr_fast/6_final.odb DIGEST_FILE=eco/clip/base_freeport_azr_fast.digest). A record is "name master x y orient"
# (origin in database units, placement status left out); a row line is "row y instances SHA-256" of the
# sorted records whose origin has that y, each ended by a newline. The lookup table cells let a check name a
# few changed cells; overall is the SHA-256 of the lines above it that are not comments. See the script.
format 1
block freeport_azr
dbu 1000
instances 137987
masters 51
master RM_IHPSG13_1P_256x48_c2_bm_bist 2
master RM_IHPSG13_1P_512x32_c2_bm_bist 8
master sg13g2_a21o_1 375
master sg13g2_a21oi_1 2523
master sg13g2_a21oi_2 8
master sg13g2_a221oi_1 373
master sg13g2_a22oi_1 2584
master sg13g2_and2_1 338
master sg13g2_and3_1 25
master sg13g2_and3_2 9
master sg13g2_and4_1 6
master sg13g2_antennanp 272
master sg13g2_buf_16 177
master sg13g2_buf_2 5865
master sg13g2_buf_4 244
master sg13g2_buf_8 852
master sg13g2_fill_1 14981
master sg13g2_fill_2 13866
master sg13g2_fill_4 12147
master sg13g2_fill_8 50410
master sg13g2_inv_16 4
master sg13g2_inv_2 2651
master sg13g2_inv_4 46
master sg13g2_inv_8 32
master sg13g2_mux2_2 863
master sg13g2_nand2_1 5459
master sg13g2_nand2_2 52
master sg13g2_nand2b_1 1585
master sg13g2_nand2b_2 4
master sg13g2_nand3_1 965
master sg13g2_nand3b_1 42
master sg13g2_nand4_1 134
master sg13g2_nor2_1 2744
master sg13g2_nor2_2 13
master sg13g2_nor2b_1 462
master sg13g2_nor2b_2 1
master sg13g2_nor3_1 260
master sg13g2_nor3_2 1
master sg13g2_nor4_1 162
master sg13g2_nor4_2 3
master sg13g2_o21ai_1 1512
master sg13g2_or2_1 491
master sg13g2_or3_1 5
master sg13g2_or4_1 7
master sg13g2_sdfrbpq_1 5211
master sg13g2_sdfrbpq_2 5
master sg13g2_slgcp_1 199
master sg13g2_tiehi 5182
master sg13g2_tielo 1087
master sg13g2_xnor2_1 2891
master sg13g2_xor2_1 849
rows 347
row 11340 376 5766011857cdd531a691a7a5292bac0821cb4b0f180030179e76b4c096bc061d
row 15120 405 18932a559b6b671c61cb76e86ad3472ea0f026ebd5dc8faa9cb797ac91c83252
row 18900 375 e4fdcf9b6193e836e7937e506da22afc01108c364ff240333530d1c2f5e58e04
row 22680 407 35c7d50f2623fc7ef656c322e82ab1c042c47d4c84e554d700c615608cf1fb1f
row 26460 357 516251dec93a5d845c187c72aa19fbe3f120b22e366f904228b25c8b3d566a0c
row 30240 436 2a93021cb9c27cb5af56b3d01f7b624d6e1c630bfaaba201731d4d9207c64900
row 34020 401 cdb752b054cab816e01c24c0ebf5f3de66dd11c5ee8c3876edf6fb6995f94299
row 37800 391 cd9a1e4f0a64f6c2002f8f6425f8c8efb79cfe5fd11269e22a5266972564fe87
row 41580 377 4a0e941e98ecd8d34f9ae1f33c759f446ba58e6575f544a2e0b9c988425d3da1
row 45360 392 7ddaeca446dcef9a23bb1eb584f85e5396a3f3b7fecb42617fe352765e497b32
row 49140 383 1123db4d5270d18b38f1a91d3d078a04a5b19d6d1204f26d4d044c4fc2684cb1
row 52920 147 a668297d607d25afac753c9ec28c08578fd0283713f4c2cecc86ff46f92dcc5e
row 56700 160 7227e9f22d832a8cb4d5de6b126ee5902e9f8c29784f1e3b2786706a00daca7c
row 60480 150 f2b3d322e0e593336d546ae8952afefd4e3b676e4583943b68b67a5acdcb103c
row 64260 161 acdad5df64b9ddf450b3db61c1508d9315103adf2e5ae3cebd4fd206cac97bb9
row 68040 147 288dd820a5ec74c9b2a49836f834b3275afb7b34b8a4d6d16d917fad2367fd61
row 71820 137 94348a3d0bf2cf8e24bc54be83058342f7f223c9cf23f4f9e6bcab76959e9643
row 75600 152 be0ce96ddcfadaa1a020de6b9f8060b244915d91c5beab3e17296b58d574a088
row 79380 146 f9ca161548533e85e868f21ab7ba8d9947788c9f7e0fb78f4d81f1759b06f838
row 83160 139 b1bb7b362841b4b35c2316d1720cb6440267e7703e378466a25957eaafea1b67
row 86940 145 b0393afbc0f56384e485b065bfe7f248f406442da95a8b7d7579d4d050abc1fb
row 90720 141 d24f8d322bfe9f9989b45cdf6df295e52495a4b443f8e48b231876e8b422870f
row 94500 143 425757da84316be90ba924c2a0d7380f98c3960350f356ff6eddfdd331883fa0
row 98280 146 bb38f6381eac78ee4e596b1e52ca6738c855ff8d6b7806cddc547bc2cc368759
row 102060 144 a64913629a1b353e40a3d7395649ef8c01cab8b07b55dfc6731b10063cb2b6c5
row 105840 145 00b85da2e900cc0ce72d6945716bd42baeb2ba7afc2235b9d9d15c2517d43ffb
row 109620 142 472bd0fd04201d382d48e94de65aa06490d7abc4788aa7dbe257a51a92b0bb4e
row 113400 153 b0fd39988786f3b77e57bf8031d058a8d3411c69846c7022c8fb1a0691ad4512
row 117180 152 41de2d022f8119904a2d8b49ce077aa02c4bc6b723b30018b41aca17ecbe5109
row 120960 149 aba2d6c809faca11261cd7fdc41675df3a754f64babb941b70f5d6e19dc0ebf0
row 124740 155 d49c6aede97873d720fd7c00761106853d651a3defbfaab86a3adcb56b44d94e
row 128520 153 eb3daf69fd21e1c756f1be42abb0bd5ada6e263c5aa5162f1368f3a94b66b904
row 132300 144 877a1539e56c0208197cd46325c2048226b16da5b05592a799b927259fc7d719
row 136080 148 8d021607f8710528fb933460142af57ce32f8418438e18354e8651f347f423a1
row 139860 152 ad5b4012acb3cf74d82cd948e4cc3622c365637a6e336d40a8c4e69089181d5b
row 143640 307 cf0dbd482585cfb6648713f2d8506129d4b3d8b41afe5300500932ed8a6997b2
row 147420 318 78a74ed1b542f6e7d1a5e89fb7924f7cd55a09ed861332ad0e4e2465589a8b48
row 151200 297 29ffa45652ef0c1264c52c33274de6a6e3bce572c4b722a3a5362190b72e9244
row 154980 300 2094f2b6d52706dba6fdf91774810bf363f56caf305a1563cf08dd41e85b8185
row 158760 283 facacebc0e0e7bfb9b728c5afca05c5e7ebe0dab047a6bbae396c5baa22fec28
row 162540 333 152be2196a5ba352327275c3b0c07d80dea4ce5b4a5935c3c20b4241ee128b37
row 166320 281 cba081be35ace4ecf42a80253e033bc14c060065c790d6f7b1db3e74b1d59dba
row 170100 303 3fa31157c184562936e355d6a6fd60c00fe4b9641f0301df2bfbdc26ee1882c2
row 173880 339 d4e677ac0deacf6e5cb5d820d2d563c1ac6b47a3351fdfac8dab9cfb8ff5d3e9
row 177660 309 5726c1c5218d4554ba4bbef32ca8a0f29beee3df5c5b00125c5549481ebfe0fe
row 181440 314 8047a97f32af6893f60f3a4578c7601f7f34425d405c362d1532259e673f29a2
row 185220 328 3f901fdee580231e75e5e03734f60c32ff034b946f16507148c92698623efc7b
row 189000 347 3525ab840713647e805e3cb6ebb94896e410986eebe13c54965019a43a550392
row 192780 353 70d5bd4f133622440d0d89282d512ad2472bff6d3ba50378b728ce62c74050fc
row 196560 332 b01919c55f46e07f95a0487df7d6b03b9af5f67fe6cc7f66bf2222a1149cba6d
row 200340 373 6575350241a0aa8c340b5a75a7e7c91845eaaa6ddf5d5e23200c3a26eb8143af
row 204120 374 540d72806a58b0bc322d9268c8a99160d573a2fbcb2bf8457bf3096cfb58b79b
row 207900 378 5735688e7c28462ba285ba14365a10a9aafdb127d621196f1090b60c329ae7bc
row 211680 388 5fe9c0da57a550e6df4fcbcc2d343e6dc2404271842376384efc713f9468c20b
row 215460 398 69e958c200afe4c723da758b9b47797f14e0d246196eb78416b27490e7c63610
row 219240 386 ff330275b85a00098acdb22be4f05cb3ad23d4a3336f3dfe43168bf08bf34d3f
row 223020 395 7f319b3a09dd19789d0937dcb9b2183eda5fb444c4deb29dbd11b100ad1aec69
row 226800 389 61a50f1e8f1ff2b3be09d15bced5e973c29c8db5943b6c5aff9e87b7747aa19c
row 230580 381 76ee1347958b1bfe69c0acdf0691f050e2a3e231b9107d87bdda46342c9542a3
row 234360 374 276a8f9a7aac390d5d8bf7261449c4f63ff1d56c948d77850e808ddfec2471b3
row 238140 387 6ab69b97c6d0a7392639b3ae61a07951449ab68d748e3b5b54c6cc80fa32e565
row 241920 357 18864de209b429945ae6a3c32d60d4eeab73345dfbf631c7684539bc335d09f7
row 245700 398 74ad052cfee7d988d3ecf58de97e248fdc71fe1024948eed584c73025aaed078
row 249480 368 2db722d72d047717e657137ff7a17b90e93a6ef84ec8bbcc4f27b7d17499732e
row 253260 358 0c44a5ea9f6022ad12c78fc016ef4d90c7b8c328f232eed4e190cbf57f769541
row 257040 351 4cbeab418a3f2832a16a0ae9c57306399f1b1bbbdd5edb638b630e21b25a5e5f
row 260820 349 d174fe3d8e2259af7dd5134a301749c4b146a677113de880cb56bef1f403ae77
row 264600 374 f422e7ac5984a9f72b55d3b65ac94d058e34c2b64117289d7758b1ab2df5be3c
row 268380 610 998720606a8b79948086bc72efa5bfdb41d97d9b9b98f3eb3cc4902109992e2b
row 272160 607 6fab37a5351ffef2da16d2d4aee035953af943fa7b57c64bdbb25af951b46d94
row 275940 695 129ad0df5d381467039d9e5eff1e563b18cbf58f910f84dd361a28dfe03721b2
row 279720 616 fdba0c9ee222a90b117de126e238a773650b061eeb249a5064bb2391eda88c06
row 283500 567 00260891da63d8916a137296c6f1f2d59fd2437867c5b108dbf427c3d6d76834
row 287280 656 5ba486ecdff14a27038e01734e748dae91fc8f49de54f85d9f1a5bc98c5794e6
row 291060 631 672ffcc53880d65692c7f489e4aff4b0fb2b7569bee611a2ecf654b7f72dfda0
row 294840 654 fe385416e85218d376f9ddf51b32d17b65e58f42c1444bc95540275bdde79760
row 298620 646 7b51b0cc51e00e0817c40cd13e5afcedda3cfcd5ebc4d0d093a57a635a843fe4
row 302400 600 3c2753db64135851f75ee12edc673ec327535cc42d6f9074fb9c9d5580e4ee29
row 306180 591 c97566d5fc2061b0099e7a904e10e7cd1bc43d7cb0da53de7e4d8122cd995f1c
row 309960 671 f0f02632c1b10354798adb18a4e075a3b785a21157b36a3ce65f42060124fceb
row 313740 730 920404932751dc280b4f7910d8be91ddb19a261753a1bbab37c1dba28543aae8
row 317520 605 af2c02ad4430f312265fba66c4319ff6cfa3ad0cb996da38a520ae93174c838c
row 321300 609 da7da5ef9a50df272a9dbbaa43077bed528ff5313c9a0fce7105bfbea1575260
row 325080 381 eb41ef78b7687b07de45c9515c80383491e29ce5eb7789caa3d91a6e24a0446b
row 328860 389 f957bf2595876678b053096c0af826beea10b56805a301bfbeddfa049f84952d
row 332640 362 cd177d4c3b2f781c2e9b6df8ef7ccd9e51f775f35b55b7c6c3d2292fb34f7878
row 336420 400 2b4c5f4ef2419bf9b9b7593df1bd3734664663472667c8bf4304b6997d9198a8
row 340200 373 057ff083d0f0a0ef02fa647e6681538eee5cf0007e15097d715fc63da802231b
row 343980 357 a3f364f365ede8516475c2fe3fdb1f67deea5c36169364ef64eacc0222038720
row 347760 372 3480214bda7d9c38dc9d81af988219d3de72ee95f463aeb525a48acb128ae2e3
row 351540 375 5fda947927b6d4771333091b79632c1f0e338de978a5caa07b8d508f7d9f6ecc
row 355320 368 2d62f43e76d43ce979317d77ed8cb8af996baaf8fe1ce3e8c752273e1c70f08b
row 359100 353 6814df1b7bbba99a52147bf659ce2141f0f6c99fb24c6d5122a438c3fdca621b
row 362880 368 a0569d4cc2d6b4bb8bb9b80fc7336511800eb4f09147d9133fac525f631b06f0
row 366660 377 37288187adc9ed00b677e3c0ca93db2fd8646650169087fe2881293ec0c8c951
row 370440 384 086ddba471224fd03c557bd15cf53b0d7de4d062ef700897030dfb2cfb8abcad
row 374220 358 df8342e6bfeb3b015ecffbc7e48a6a6bd90b31cf1569b773644a9404978c7fdb
row 378000 378 9e3785dd2e813bf69cdd634e659e7c3abc2242739dc4fdadff8c61cc4302a2ad
row 381780 366 76f5424251cf816dd59b715b0e6e45b093933fcffc878ecf7e4b902b928280c3
row 385560 393 82b3de923a5f01e93958a76fa54d94a4d2b0392346823c86c13c100fd5c6cf2c
row 389340 387 862b636382f5eeef66439adaf47f8c7defec1e7bfa1e81fc73f1dcdfe0852054
row 393120 350 38d26a7bab2d6b01d4592b040b18f4b4b603142c32fcfbb8d6958aa6aaca986e
row 396900 374 725a595c0791ee2a370d3420cab17fd72e6effa31632ee287f607580b3c4430b
row 400680 346 9f1e7f6b4b910393124296a9ce0f20def9a5d759e423fd6565942ff4d1f70816
row 404460 365 85ef95c2683348e43b06f5d9da8f8f3a20a94da95fb6acc5bf390ed5430fa113
row 408240 375 e656ad06fbfca8a780824f203d04097dbfcf4a2eefd5ebfde77ec94b222f1a96
row 412020 362 f0a480425b4353f3ff14c6c7981ebbfa56eb8652897400a48a2529ca2a9e3260
row 415800 390 d5c7b8825119470cfdb8d61dcde9fd1d4b87cee20c08e611986ce59c34297fb1
row 419580 377 5557ada38f89f6aaa32f149900c7d904ad9215049ce852d28e06610cdeedab2b
row 423360 380 32df1271e99180009f4bed86c839a99b45021ab9a769e33a095fb8cdb716b11b
row 427140 390 6d1770199859bb68d24c33486a912a45ddef15579ea96beb0f11818efbf58eb7
row 430920 375 a3a5eb98d2340f4b1459de1c58b8d030a9fa52caf8065a948aa298884164f37f
row 434700 408 e471e7d35ebbb5a6921037de6ff8568607c5f3f9bc32d26fc68201d0905a1086
row 438480 391 c6f0abc62514d1c10041c12d9f2e55a0004d71a5b4dbfb5632073fff25eff6bf
row 442260 379 550c6b3b0945596f7e7b53bdfb803bb7981c02ee450f960e1aad8140eb257a44
row 446040 352 766b9a57d428c02bbf433020000f3018b1f5cfc698d7e497b0c6156a73af3406
row 449820 405 2ed92a9500e31f7f65e1722ae4fbfbc87c7e9dcb6ff7506272126f68c45b1669
row 453600 378 721b66165123a3cbec6cf9cecc8954473f85036531d6a38e2dadc31b1d0e8392
row 457380 383 9398320a826750e9d484326e3aee38eb6a112d6f5eb00438f6c6f31e0b9822f4
row 461160 398 e07622fce3663a1118abd5a3f7a1d6f6efe14a9477efa286bf000ac4b11f85c7
row 464940 392 0f66fa703805760226336305fc3de751cfc5919a35b7559b7ab10fe67bd9c073
row 468720 388 e0748354e0e2c440c474c9995598aa5d22cfaeb686cbb051a24a2713de5f20b8
row 472500 389 edf298eb1ae57ab92f28d116fc936b4c64b02f6fc4cbf5547749f3ce20b26527
row 476280 364 d8a579916ce1236d965db30d695e43010015293481f4e9e4e3d7cab92c175549
row 480060 385 9a36ef0ce8ee713d4a52f56d576e7d381aa864cd493bf16e5c4102d752bd95c0
row 483840 388 18d920aad0b00705684f88f38c2d62024cc0143af000443bdca477949cbd9814
row 487620 373 8bcb4f4b7a99ca5a07f698d469ae610cfa7bc38ad340ededb2b6a8e190930e7a
row 491400 369 742e8f6691867b5aeacc68e82fa87a0e1dd3c1a559031e50ce97ffcedb4ebcdc
row 495180 369 f3a29faada03c0beefa4a17feee271743b3abfb4461820f4d537a663f0b4a410
row 498960 383 be654f4ec606a980a04d71f73e59d7234450bed2b7b341f0d05e1c43990add02
row 502740 392 f3d7f7620d7036c1d94fa91a927aac501256189bb97300aabc2116d3c607ad90
row 506520 376 a022b8d2bab102c54e5fcadb8cf3e3e7d5a3627bd81f6df12fcada86c8a4250d
row 510300 385 a35b7d93a00cdbabd42248259c2ee5bf8a4dbe3001369090b1610e1fc5e7c3f4
row 514080 370 f17e64ced7b1b875dd8e9c37da029ab967613af42858271128289fc1600fc041
row 517860 376 47add9812cab52e2398114b837f92c39ac0dcbfab1a821e209fb3442e4ec2cb6
row 521640 371 0b50f94230b2cb733da635ef886cf2b6861c8df09fcc6051b81f39a9ea112a85
row 525420 383 fb0dd3e387953968d4c7636c09c3ecfcfc56c8ab5cd3f2435c3baf3a58209b1b
row 529200 346 cedd93d6b7c492359ae49b340e94160b4bb2a5080fa3927778a5882cffc8b91a
row 532980 358 66157c2b83530dee267d7f53a092bf3f254f62a395db83f821c09fcd5e063475
row 536760 352 f38a9b775ffe1d76532a573bd265b2e2142680c691261b5b71ba0744fc14f00c
row 540540 378 5c9dc4a524dcd9d29525f1fc4d239e58f7b94fbe1af28e0035b6066ca5666bb7
row 544320 357 15458c765c7328559907a9be747109ab2ffc35170c2d5fae519097384fd51112
row 548100 376 6157b73c0faff0ca5ab03c6f7eccab74a6bd4c18be54292139bb0fb52c08d68f
row 551880 353 2bcffad5efa19603b27b62e1e58ccf6119d35fe73626dfb8c32dfed10f57cceb
row 555660 353 7ad9c25b82678b208f325b9547274762becd19823932cd0c9b387e76d0438a53
row 559440 346 f1f3c743bf27a536f71b383b5584895ae3d97eee8d96864219a9892ca201e07b
row 563220 355 096d36ebdf0c2a05c877d34620d1ee771e6ae6a47114567b21e9ff6de064e4a6
row 567000 365 ddf39a6ad3a50035d91f7327593b41603b9ca1c3bf8196f335da8c8b74c3de54
row 570780 378 1ec4fea74c6ab253f39c4511b0ba1975d5dcfd55340996fc79c2f0989d898c49
row 574560 361 331952aa5b17ff316d22e750b1ea6012e7c784871977d2d96143d8b414c05ddc
row 578340 354 954c3ccc6ed5b7184f43a22f3b2674813c5558bfd5118f150e58dd63038a2453
row 582120 359 8a2578c830fb9151d90d7af307c2931b368cea4696c3101e7889f80d71f208aa
row 585900 331 09fa6038fcdad72fdd3e00dc14703d853beae8a77c449faea5573166f1827cf0
row 589680 427 a6edb20a5efe074801609f491c9d137336e46d491cce7980813ecd06a994cbc6
row 593460 371 b4ddc885505140d30c81a0543f71436f9725335805096935cb5acd3320769644
row 597240 395 41e1cbe6e07dc1e89bbd1e366839ddabf5347a7f9ec4b2d4fac7b6b5c3edc148
row 601020 366 7fc8a01cfcd95ab4eeddbf3861647c0fcd2793e259150940aa9c6990b1ee4d7b
row 604800 403 8fe0a59fa844f2132c7e57641ad27e5a8d9cc568ea3906abd989e958a86a86e5
row 608580 376 005d4d58ae006f03e6da774393e1820aa9ebf1f8e7d2631196f3d27b76e77cce
row 612360 395 ea9628d2c960dbb29190c67cc14a105fcc31bfdb503e786d69de24579cd5d5cf
row 616140 379 682c6da8e562001cfe9e907ecc6bf75782ade0afe276188f0f002c9d68e4ce43
row 619920 395 f5e4d1b758ba6245afd8e8eebe109ea931436f7262fb45e1d08631892ef61210
row 623700 392 ce4b8c9b32187e26c073ce637b7aa212dfd6b10a7714b0a77c028930317596db
row 627480 395 9e0fdafa3b0efe80f986c381078244f9fcdd2dc2a24f13067b965c66ec3ad0c6
row 631260 408 29f04f128d20406a7f9e939518161fcff320bcb6c9d1041e1b626e1442fb2199
row 635040 387 9963083d24299c277d31cbc0e2479e549c4c9f3f1de21a6903e9d5d75773fc03
row 638820 392 4ff229d1c341b13adac16ed2bf92f4e831d7f4dedf9ebeb1a80c81029b0d6027
row 642600 426 73dff2002e8cf13a67ee0b649a53d4c1a9a8608de6ae964b2019b9050cf1cfab
row 646380 380 b65190510a901dd6039b92a8c80c8240c189f38fb68c9a963c3a8e2b3c9e2910
row 650160 422 205f132b01cfd01b6c9c4ac48c98f3a6939964416713b15c01e11b8558cbfc92
row 653940 429 56a2b0c0e7b8dd3deb9d8f002334528da7af9f87e88a833a41b0722f1b267f9f
row 657720 414 94ad86f406eadde1148cb048c386ed844ebe90bc0f8cd5f55fee451ae602741e
row 661500 387 65deeb4e43d310369566c01a8708564c55bcc396a9e4a5126fe97d48417726b5
row 665280 409 221fcc78ef27e9ba006d23cea08ad9a2ccd206cf2ccf4731b36c4abb48aae441
row 669060 371 b1c38b62acc11624e2a9aad81c9d8a7a10783f1aad258cd0f7ed278f699a2032
row 672840 385 b47d281595bc81d84c6eebcf6e70f5b5c45bc57ba9fe93fdf5ab3115e1a5a156
row 676620 381 d9d17f5339bcef1c4e6527283a0b4857fbf643e8ed65999cfe0180fa7d42a8e9
row 680400 411 ddfd73c96079d69710cca4e23653efdce2117e73c6ed7d11025eb1a416e4ce5d
row 684180 381 a330af416d006c6232956adced6e60e5ebd023c0533f5a920d2b1364cf9fd6f3
row 687960 421 ee645f2ac93be54115f997e4e39f3cdafc769ddacfd31bbca51306986751da03
row 691740 367 6d25a06b8426e74de9b248b4103f0f6f126dcd7e3d969ffaaa2a7ade3b353f0d
row 695520 349 74ebf893f387e4b21e301ec8f109c7570d97a91e2c703652afdd93c8667ac173
row 699300 378 1ca89d2bf568c1659e9c85078fe3ae9afc3d771f3939e0736e25d1cbc01dbd0a
row 703080 369 d820b478618c9e8ff9c592734cd79e50b4609b34c961bd57b168dc0c7eaa7986
row 706860 376 0df1a8f0bcb91e7eedc63bf072c600fc928badccbf6a3514ddb72673147ccb75
row 710640 361 2c771cc46ebb0896072512c7ddb12647690feef440dbf24a6bb73bb74f52f88e
row 714420 353 88ce49cb263e4673a3738c956e8a5e98656f3ff02aeb1f81b4a892badff573a5
row 718200 337 eefeb39afcc5b2470d022fc7f4cb18c31fb17b1f7a149fb1b17faf6d4b742772
row 721980 376 1a7cb5c2ee64f7ac4ec0b5a7a22f8f53ae93d4e6d07d470c2a1140a5d6f666cc
row 725760 353 7230d6c28952bf28e9be6817c9470b22475f2c674865a7a9f8fc7c8051d51dd0
row 729540 382 aef13d1d212c4c1ee6d002043352939aea78d60f198e7da49e0917998f6fa085
row 733320 378 15843f32402c91a44f9fcd49d0d51376fe450979aa9623717293551d8f3efbc9
row 737100 367 354aad29bd498783c36eb32289c6d995754a4a7276400d116360bbe459a56ad7
row 740880 330 4ff705e5d4cbffb7bc400bc22fdf373a80042d6b88ad34e3e1cfe69308a4cc0a
row 744660 359 c59ec62100259d15ab30a5cebacb1c3224de9890b83be0bd3debc7f257b6a5ad
row 748440 361 b9036b539acb48481a3b3a2590d4a7890666d253ccdd903cdd3c58fa81c71e65
row 752220 582 540125d49c2161d33ad5af93b5ee36e13ee01a1bc4ecf58ee1488f8e8dd15ae8
row 756000 536 46601dfc1dcd7c71df3b35619177ebc605738950dd5f3784a95bba47e3ea62bc
row 759780 737 f68e3224a250139af629ca61c77f5e81460096a3c7bc43e4448666484fd6ee9c
row 763560 604 504b0ed9401f2e1fe2292813668175fe94af9d4283af7478cf1e32d2f62ea031
row 767340 538 8e31e720a348872c80b13faee44e7c47f9841d30c8a6fdfa9c74671fc5dd3656
row 771120 618 1b2f5ea0d8370f863cb983aa464750a5122046af1f17fde3b98129de08e568e9
row 774900 555 052b25de144644f72d7ced70df13539017b4bf9e940444721cff48ebf71c90e0
row 778680 602 aea31b0312ba1542b9c08b0c2f69d3f5bb6a9490ff7887c3db54aa5c2ab28d94
row 782460 578 b6a8f94ecf1dd981f455ff5a13cfc39e23492ab81cd281b148cf686117055bef
row 786240 609 37099ef20de5017009b711e02bdc5685a28bc5e1d293445293c88a80a9ef38ed
row 790020 545 63d6add3b1310d0d5803627dc02308093b509aea74eda62292fd43b6830b0942
row 793800 583 38e7c2f289721c874b1807fa86fd426df4788fc52144146e6974d23146c6307f
row 797580 642 865b16e5df723a4b54aa10e2ef415f6ab2825662ecb0acea5ecd40c42ac09fd7
row 801360 603 17af69c7a402a2a2ec9a8859fbdd8d523eeaf6a5092ab9fc0a9c6af233122bfc
row 805140 672 ec7bdbb4be701f37ef1d1db8a0029b0356869ec07a87955d54f88eb87d6b6552
row 808920 369 b24d55d93f173225e6306c6de262e2215bbe83b2e1c73a8510aacfadbfd49ce5
row 812700 366 9a8a46bf6ee8148428a5b93acd0baf0d09c1ad8ecd2c58c7aeecb52e565528d3
row 816480 342 d3b5cd24666d409743f4d1f522ebd329a8a70c9167b5df7a9ee82fe72d85c1eb
row 820260 372 7019f794e7b8404dbbd3c698e4609d306da394c8f08cd3d65c7387a481a258b5
row 824040 342 8271c88f4a22f946b1b348b982da9d6e4965f94875dae3fa72913b150513e92f
row 827820 356 7a67a0e39f2a63105280d27f0486db4fcea8836a320de32b8e6feca2581e617a
row 831600 344 ce0677cbc9d6fe4c9b0775f9220d72651cc6b2b71eb02ec057298dc5e10bea30
row 835380 363 3535cbe9f677e91855327428f09df7a5fe02a3883ddf5e8df2c5729d37072dcc
row 839160 339 a9c6b4c467f5085a6363f0c9bbf92908b597ba4c3ff48be86560b8e528effe8f
row 842940 376 a4a0a322a192a394767557ecda02578d81853e5b88d37ff186e6757a73dd43ce
row 846720 342 3542c7490683ab019c24722b12a1985a8083a955b50b2c491d9fe301ded54275
row 850500 356 309194b3717b4e5e27955a5cbac47b65fab0ebfebd454e3a28ed56004edbbde0
row 854280 376 276c82a861283eb44f3b695d2315037efaa742e6b5b4f97db4b261ea790080b9
row 858060 349 7bfc09d84316611294459f8831904ad85e67e5a0f9e12cc800793467b54eb24b
row 861840 372 60e58f5b5d932d5a19a09eeca1bd66294406fe940ce756a98136babe54848e00
row 865620 352 1d4cc0755c4050e70aa1d413c79002c8234bca4794bf6f4ac7c8f94fb1ce517f
row 869400 374 00f4893236936628f664fdb0345b3cbd8b915604f4dce2c04e0a1393a6e87853
row 873180 339 e61d4f264553c1eb2f6ea18184477fd40546fd827795015a5267ab898d292466
row 876960 366 220efc70eb871d427064fe90830646ed61c6bb8dc02d515c02bb45a0750a57e9
row 880740 352 aee2b8226847ce0e4ce441cd5cc09c31e03324c7d7f02930a890886f7312458c
row 884520 380 a72ce67be3b53a51605b603b3f51d7e44585778788eddc703fa099247b1566b9
row 888300 349 75ddd5f5ea1d634af3ff971e1c4bc41a08e32fca09680f361c847293433158ba
row 892080 345 3c6e613509166f2c15215105362df702b18d2b8cf96880b982af55d90fba1c2e
row 895860 376 f51cf58f97f3b4dae05477c6993e27d8ebf66704a4c4f8ce3a86478ed7567a78
row 899640 348 7e9275811f2964bf8adc594e0e90e8121849822708282d46f41a3d15666e8816
row 903420 371 f01eedf927a9bd69b389db62497db92c7010a6bf96f383cc34ae536533f96c01
row 907200 343 73039cad1131e7ab41f656e31987aa6e41117affa8c0a78e600c80718c4a7d50
row 910980 327 58017f636dd50efbd2e95f4a87cdf1904c41519df3d8f1f9f5eff6c767545281
row 914760 349 be334491b370a2ee77a760e55c4bc55276df8f44d3968a5e9f55cff797e8e74a
row 918540 341 a6b0f1fc8921237809cc7a3a117821c22c140538d4e6dffb268e73ee93c75256
row 922320 329 cb60329c767534488db08a688f18a2dbbc0d1111c64f9b762e48203efdbefcfb
row 926100 353 407c34ef5fb6ad8863364326239283aca46c0fc4188afe0d283c1e1f0d76ef93
row 929880 349 c6b6d5cb21375d7643dd07344c787a1dab818b218a423aef280b2cc64e6fd11f
row 933660 350 b04a098a5f4e61aff8694f47a1fbf25925cfcef77a6166a5e6a950cc6937c77b
row 937440 319 89385bc22da7f5bd022aa5dba3a1c40d22e918cec8ac864be704c40c25e3b4c1
row 941220 288 4730b24b7635ba5a54a6e0f6be994b2119672bc8e5c78a641e96981c13b746b6
row 945000 332 9b432b62ca0a9f4081f80571088aeee7f7835fdd94d9d4a283026703dfa54384
row 948780 271 26a5fb8270117ad530afdfb61883b8d6044985baf46a6c3de6bdccddeddfe1cd
row 952560 326 9c085c83cd02f068a5bd2a7610dbc37cd186209e98ef26811edbbc730ecc94c4
row 956340 319 44edd560bccff296a761e6d6ee59f7775f4c2e5baa28cc247ca05ea1a7e4a187
row 960120 296 2dc4d10e23d832f4d9eeff5e5999226b37aaa5e8a62fdb56b211fc1bb44c8988
row 963900 296 f0c52ea185621508ce91df031f954c048299a3bafa1dd328aa068acd1e30c445
row 967680 327 16fc1cded8cbbff978aadb9e56c65cfe635ef56a7d13a049bd0c25f977fc17e6
row 971460 261 cca3ce3380c731b72760a1bd68258bba67c7ed7936ccc022ae847e90d9c3308f
row 975240 330 475bb9bf3f58380135c7683e0b3ea22f0a4e1765832830577fd3e5e4d81004f9
row 979020 305 e88bdb7f3dfe68b44cf6935d1c1830da022496c8be2d2ef0ea24d7725d4dda41
row 982800 270 34695149c602ce5ab780a7a3306417b5c67e675bbc539531017c38b586f42bf3
row 986580 283 e2638331fb19e62c372a6ced462ad85d253e6db13421ccc483520c0404d0dee1
row 990360 265 58619e38a4d8d851468bbc2279ed889a083698d95695cb11c5c54cb8773a3e7c
row 994140 281 c44e4b0988f5036a20719a2fe26b2351e578cbde70307e9eff215009d3dbe7ca
row 997920 374 ff7c8617e74aeeb4b223b04b493d75470bb8598a0c1d6b484e52e48ecb11c863
row 1001700 274 9ab532e961325f6b21f729cc11d208fdd2f7c271014a8ec9dd5c6352fdeb43f5
row 1005480 316 f9997d311df1fd2cbac8ad65c8eaea91df86bdc4d71a480dbc9969a126c747d0
row 1009260 324 4fc0de7ae8274c4c9b23da580c4069eb46cb766507098f0c12bf404aa17693bc
row 1013040 333 7ff3c47a852c3af1925e4eb4774dc8dafacd9f05f4f999d438ea9eb26b67e0d7
row 1016820 302 b260da5c9159e42a6b1cd7abcfd5f005d0c41a0c3706ff5412f8aecdb39a8a20
row 1020600 310 36bf34841d99ce8941e984daac97003ec0c177ff9f14422abd09045a0de86edf
row 1024380 554 a27e7d5725d89bec06f6308a0be462233846f720f2bdf594e2f3b247d6457494
row 1028160 522 685b40f245edaf1501643846c211b72fdfea9f94c5847322f766625c52ba3a53
row 1031940 538 6ed571ba1918122c4fef4c1f00c3fd9b44aab053e62386298cdcdb5c5cec11ad
row 1035720 580 9b88c465fdd8ddac46ee7470895f973334d5d6cc73138f5bc7a88c6080b407d6
row 1039500 578 dd89e5e7a0a1efac25a4e8db823d918b40c9c8444da0f1fc5516e4e6cf417e1e
row 1043280 579 692ebf73cb788afdae3f71a6bb6405119375ce66037a91ddbf760160f2d6a4a6
row 1047060 513 f8221a93d64f850c7878cd7c39c6af2600e1c3b06692017067af8886310f7d56
row 1050840 552 9ff0201db69e4e4e0d9a52e40bcccec2959d01beab81d78b99b594fc4d1a2b97
row 1054620 604 de350f2e153741c7f456281faddee2f969658bf270d614f2c0b00b4ad1d1632d
row 1058400 617 1c7a6bc4ee4bbefe0721a010a96f12c2c0e6600598bd676d165eeec82938b61d
row 1062180 585 9085eac336d6c3d999683e4a992754da6746cf4c7b66068dfea708d3f3d7f52a
row 1065960 604 43486d7cb5298af3cd7a4af441204fb7e34b621b44d216b616e0691d5f96687d
row 1069740 586 2aee911a8f7a7e9fbdb68ffc2ede84dc662cb665ba037621d37f0496997e4537
row 1073520 574 a621fb4fb94d2335a37b29eb83bd17ed429614cddb137e162d5ba02c2dfc70b4
row 1077300 584 dc5f537bea5900a61472e1c4204faae370268864db646e7a320c2f4113eca459
row 1081080 591 93a4d556212f10ca098f0c5832c6dbb9bcb0e2a3817837c2db9bd6630a7e274b
row 1084860 662 124e9dc332a8b556ffe5d4d4098a4a34db13bdef5752fce8c2c3ac8c93994734
row 1088640 604 f4e52b627c62c42ce52485e7775eb86f91e80a6f88100d45fcdf8373c3ccb240
row 1092420 653 b90b6dce5d32bb04e05591a0ddef0dc870fa2cd54a3aa0c3dc4db9d3b056cc4a
row 1096200 597 e87a04250813a3c72918d9b3390065ccb19698e76060c894a37497ddd6c36c1c
row 1099980 617 0b0882b67fc3fba81c7423ae45b704c37c30a15b71f0f62ac12537b0e1443986
row 1103760 592 8b8d10e9ccea95dd1a7248bb0217ab11867d0d9dffdf08ef848d42285bbc235a
row 1107540 610 83980700b648a51a68ac206003c0eba65c4f395489cbbd66a077471246c49594
row 1111320 615 8f5c88d2eaae1961ffd4050297dbfbae94ec3a174ef4cf3d3f460d075f2fee20
row 1115100 634 3e4d6c1f8aa00304b85f53f505061c13b5b1afeeb711eff39c4f0faab5ef4b11
row 1118880 566 47882e8b1a73cac608109283b74c21ed1515efbfe53614e1ef85855bc647474c
row 1122660 573 16fc607559535218ee8922b97e5ee2bc2e49c2ca53c4f6f7b71a7bebfb721077
row 1126440 566 68e3154aabd862006afc6503ad49543c8ba8af465127dd0b9c8f55075b60679f
row 1130220 581 9bd9d7469386fcc08dc64017e8eeb851f51b7cc58b6216ffd4bd4dfeaf83f0c4
row 1134000 670 04ee1aad98aa74bd45533c005f8425750ca8ab3fb34ae7c6c7441ec18281abdf
row 1137780 586 de37a7f116a76c88f9174d95e4d2a5de41ce4eaeefe45538b63d98483c5741e9
row 1141560 567 f0ce6cf93aa836175974121cd732e5021600d1898605b253b3a37d3cb2905284
row 1145340 652 83b5e10f9115c7b6be0412a62fefebd4e1a3c40fdaf660fd4d434bd64b1ac001
row 1149120 552 507642b7394c2a77b7f1c37f934228c63e704df90dd8d9db4dfb0e83ff16f328
row 1152900 630 163f0aafeaa7593ef8ec1bd6d546191b2cc59224909d93b1ad2828e661bb6cf2
row 1156680 528 2fdfdaf0177ec0170c16fba777b0e5b4e69013d7f8f06babfc646cdfaeb37d47
row 1160460 566 32e8e9b48bcd32ee50c930691081d0f67c5fcee2a0ff4d26ebd0f4b19c000675
row 1164240 532 22b7f6f8512367f8c08f0a7530c3993c54726a4bb106a5570caa3faf4f0ef24a
row 1168020 525 c2b9dde008c33ecc40601aa762c18d9a96a8ec15f06c22b2404fe9b501e363f7
row 1171800 511 fc231d30e67b52f20e02dd367b74f763723082650ca15a9b6b26f0d1091d8142
row 1175580 590 24728c2dad3bf3aca3b47e8a853362d56c8a2b5e0532a4174f6f6fcec2f9dc29
row 1179360 567 62833810a4c922954e631ddf0f179f749a0e2a9edcb5463fd5db2308ebef4972
row 1183140 567 c8d6cc36861623d0e59b99a82c4b558f71e8948ccce87c0e2b75a10358136e75
row 1186920 407 d7f567881bf6103773e366bacec02c94e415094424d5a6955880fd62fa7e4035
row 1190700 362 40e7231c460b21ca3e8042aab6504f08975cb270ac4ed2f529b46b59452db204
row 1194480 377 6803c3546a446b085ef3bbbe5fbe6a8ccedae5f0dc36ebe0496f0d99b7a1b25c
row 1198260 408 b613158af50bdf55d4ff0568b9f1fd68d9a0e6a821af3f3089c82c7c0faa93bf
row 1200440 1 74192ae2a9a6b33180eb58fd1474b37c6a920a38f16b2a3fce07e2e348fb013d
row 1202040 401 6c1f64dc911a2a57cb3349726a2fc38b4b944483e104420901f8eb2de7ab4af2
row 1205820 360 060fef62f843d07e076641b21dd6b0ae0ac71be3dc01effb48e2816829b37fe6
row 1209600 405 21413261a36333f1a574836aaa30e1cfdf57b6a89c4273d6e3757cd927c9d087
row 1213380 364 29e51d43d85503c08cfbe997232c5290191b4f1a99ae017e104bf2038a878136
row 1217160 359 440e2fcda2844b6936a5ea6c8c6cb12f9ba032f77e35103680948485b36308bf
row 1220940 384 3ef91d3e9a7607371045c22aaf7abf490f59d1d2d3a57619e90fdacabdb6f54c
row 1224720 413 49bfe785002ae3a05af8a081a9ede40fa274015e2427245aebd74537b450c1cc
row 1228500 405 832cfb27557816b868f0ced973b3e3da890f17635090014f9bda91ec5e6cce02
row 1232280 355 d7c5966d84664d55f378cdb1898b5bd64e3daa337f5c6205ff8c3dd0f1b7c2ea
row 1236060 402 a46dbe3da38f238521214f01ccecafe4d0e645962cc0b89fd691e936966565fe
row 1239840 377 e39234db6f7fd45ecb3bdbac9d82cb80266ccbed1703e0fab7920b1c3990ab81
row 1243620 400 b06fcedb5c10663588f21e263a6d3e700008251440c6b2709994a6af5b35586d
row 1247400 403 a7338a2b06d4f663cf7269b392d4c5220c047d1f13f7fe7774302afbdb570a73
row 1251180 390 6650cd3c80b22ab3f034a887a9097b9b5b86708d2c7d310cadac59ad8ce7ce2f
row 1254960 371 5d072cd6209c8c573989d067b70bf5677595ecd8869661d7b6218ccde5a11a93
row 1258740 380 808b2d1620cb2fd97cffe7db983c81b6556af297336d1fee462dc4afde69bf15
row 1262520 409 e4fd8599559b7f2d7f0746139116dff724f02ddd81c26f9bf4ea1b56fb6e5ffc
row 1266300 384 9e43c4169bcfdef891a0564e088bc6bf4241e30ebc86de8eade472cd5724f9f3
row 1270080 415 c2ceda3719374ae20ce2bf53c4d23c2fa2d30fef4dad5ba0fdfbeeadb0d1bd2c
row 1273860 451 49e4f6db76908f712f065f632d52bde1db7a56c4ba1cc44f980b1483499dbf09
row 1277640 428 dd8b1aa29e4fcf0c81ae22262ac3cfa1c061f1195c4853eed405b45ad71475cf
row 1281420 362 33faf22666b1fa40a32370e6cadb66592aaf7a65125e7e55f350046dd772840f
row 1285200 326 560130444761067134e2ea117412ef0284abec198912d7b15a02d1dce6ca2386
row 1288980 332 cfbf13d3076892418bb267d16df7b95fe5ba2e7fdc5c226bfa494025fd5fdc05
row 1292760 417 6a09e038558f8159e34f7bd5ed82ec6047f12cb05883dfa5a4861e108efba3c4
row 1296540 331 5bcef1853de85f2d7e6cf4dc3841287c13017312452b19f9c98c3a5ef335eeb7
row 1300320 357 487b30f9b326f49c5c356efa88d9e56d45252e7ee95fdad6eb16fa00b34c9133
row 1304100 353 ba35066d5a39a4f4adc4bf2091d9bc614f7a43a1d01bd2d72c27a72bf3357b5f
row 1307880 350 5624f2d030e684d216a2f461ecafc8fef9e784ccdcb6808ac642f37361608692
row 1311660 373 f2dc8343fd11f82dfa6e5b62b7c955a16327c4dc8e938f8429361543eced63b8
row 1315440 389 150248e36c3ca9efba58353a049de1a72199b6d404d8b797cbe788f438fd04a1
lookup 3 16
cell 0 8551 d5d4383210053a10 dSotF2EYOxUZKWk0ZCgAUjwrYmJBK0VjUgMYeAtRDCErchU6E017B2ZYR2d9IiZPIg1OPFZfOT1ZK3cbQXYkal1YRiF0fwEPYlcvIjc2NyIhLjc+OjgwIE1Y
cell 1 8580 4e66d6651d77b2bf dSpYSAUtKXxsPBQichc/XkofZRNNCQJvDlktYFJgLAwTXwsrSW4oCEsPT1M+GRBTVlwqL3F2AxhLFk1AQiksMmQHKyApDUInfF0BDwwCAwoQFAcOBwoAAAAA
cell 2 8666 fcc269ab8e7fde2c dV9yZWdwORkfDnYXeExqL2JfKEV9OztIO3ode00sEgwgfQpVNVFhSwcISh1RZGBPHiN+eCJrAkNTZgRZGmk5BnoxBAZHOlZwel52Ug8PBQsGEBoFAQoAAAAAAA==
cell 3 8684 c94476e556b9f37a dSotYl1lLFZmBGFXZgoPP3BsDG4fGBgBSAV9ITgOeEM7Wn4OaGZRf3IQQkoaVE1FczxZcUw6RgxwYDRJVlcCNTR4CRBpcSImZFsDDgMOEBEHCAkLCAAAH2g=
cell 4 8436 e1df181500c51591 dV9yczdmLyBielxIJTlHMnFCBk0AVBpTbBFeRRZ8TXYOV1pHBH9VczFFKiI9JEVkbzU7MH1FCElnAVI2bH8pZl5JeVgOCmFMNlQJAwENGhEMCw8HDAAAH2g=
cell 5 8771 8c9bb935f440064e dSpYPS8WDQRzEUAYUWsNSRR5KyoCc2g1AT9dOhU/Mn4GVSIkVFAAHVc4UhkXOzUOFUQHKSVvPHMkD2QlUU00YjkdZFpUAQZqSzlGIjk1NTUqMTQ/OD86MCBNWA==
cell 6 8667 5981da06e1a0a0e0 dSpYSAVOMCsGcEwGNhhCeHFsV34uIklcc3p+Y1skIjZ3Gx5uKWB0PzUbJFYiD2VxfQNjAW5fb1ckVhR3VThnJF0hAx8VSCEXJjZ2ZjQwPz0qMTw7PzMyMCBNWA==
cell 7 8656 b524f1dd5dad11ef dV9yZWdmfzwBUVlpJDRgI2RjayEtY0MyfnQvNWgaKCNrdRAEAnIAcTRfJmwoCD5FNApFfGF/STx7eVwRKS9SIAd0M0A6OyxNBgheEQMLBhgBGwwLBQYAAB9o
cell 8 8613 19fec46e9cfa4bdf dV9yEE1dLhseYnwZLEZvSXwdEwx6HEItHlcWRRIyfENwa2p7cl5EWnwbaWw4IlA4Y1VaBQlsNxB/GHUdFSBmMT5mGAAiPVBoWmgLfTMxMzc2MCQ6Njc2MCBSMA==
cell 9 8662 f0d6b1eb4c324518 dSotYl0QBmphSRlGSHoqcjIueB5NWGFeIBJ/L2QZJx89PEhFLl52Pi9UWhhKLydLN2YwdGt7YBZ4RAhUFitcKwx3FgxMFm4CAQoPBgMKAAEBBAoIAAAfaA==
cell 10 8548 f0866ce8bd007676 dSotYl0Qc1YKbTYZPG4lJ3VkMBsVJ1pkA2ZnQTQeb2EgdQpQOjhQZ05nMzVtfHRqeh5WcxlUZCAvcTUlF2JIBBlyd0geRHkKU3x9BRIGDQUCEBoNCAwOAAAAAA==
cell 11 8685 cbcb5ade72323511 dV9yEE0+VDY6cxlFJmV7ZipvVAcnbnBcPwZffzAEWUkhfBdhekhvNDRsaCh9VxgIBBhdED5aXX88DhpYERpPWRhlLmNAVGJOCQJaKSk5OjsyID88NT82MCBNWA==
cell 12 8519 353a81ef22ae3975 dSpYSHAHcVdwVEEnZ35+dhcwL3gnaHAgBgwVfFJmFSlfGjJibWFfYAUcdF8kDQtuMktDRUlYTnhYYnsWZw8HdSVyKzJFHUlAPndyLTkwPT44IDIyODw+MCBSMA==
cell 13 8650 8ea1e1e1f65939c0 dSotF3c9EQsMWCUEYkxJCGZubB5iZDsbJBxbCg4BQQMTBBk6CAI7fRIySw19V3QoHRFoWDEVKiZ4eWU4cyg5KCRSKTwrNxNRDg5NGwIODg8CAAUOAQ0GAAAAAA==
cell 14 8557 5b568d39e1d942db dV8RfFMVcks/CAEJFSl9ekZAaRwQF3ZgVUo+KSFgSktuCxhdIBRGaCVECWMuSU0eGx9FcGUWD0BsQi0JTixOS3hICkQcRnFhOjE3OzYgIS09PjU4MCBSMA==
cell 15 8742 b3215dd8547f2a04 dV9yEE1dLgoJDTYQKUxcTnBlIycuYRssWT0GSUUzKBowBnp7JjtNBEZHPVE+f1ZCGTh9BjxDE2IUCSkETSx5Vy4GGld3U1s7WBgKBAYOFAEaBgwJDgAAAAA=
cell 16 8640 6ae1dc5d9814e826 dV9yEDgUeTcdSW1FNX0/QhEHFGdoOiBre0lGN113IT0gAEJOE2IBXz5pVmA+PHxPcmI0SkhNGm5EXWYkdSkZUV1HYDRYaVFxHFI8SB0NCAYEEBsCCwkEAAAfaA==
cell 17 8769 2b10d14cead37a6e dV9yZWcFZghjWTQ2SX8DDmMqBlQJBFZFTWF+NQoGACoFUkIBdjtCYAgATmZJYnJtBF5WYBZaR3cSRFJTeClaMC9HIA9MCi9ABhRcNyU5NzIoMTk+NTM0MCBSMA==
cell 18 8570 57d517d80610b047 dSpYPUx6ZmYQQCRCe0ZdJxocWh9ENHhiNEASYQYrclgpXkE0elpfDm0kRzEHJ3tudHA/NywwOCB3VQ9lDR8TFSxRaWwfcX9QalUKCQgMBAAQFAgCCgYAAAAA
cell 19 8732 323c55b5218d0298 dSotYigsDiJBRCpORXUwZVoiFV1mPnRLSQZsMD1cdXlFAhc6URhLRj9JY1ENRnB2GlFJHmhcATZCFxAXMz0qEE9feiNcVBUtZQsEAQkCDggYEQUEBw4CAAAfaA==
cell 20 8587 e34dc222fb834ce3 dV8HWQw3fRE5bXoIIXlJVVA5CxJ0LFwxXm8oJT01NTRsAgMDAUU8fC8TSBRzYn96BCMjdG9/FQhhPFZUIh0PVkEGF18vXRtVKmUvOjk2ODAqOzc4PjAgTVg=
cell 21 8668 a33f1964c553dc1f dSpYXkN9b3F2VyUmeWMqUywtcnADIR4FH2kZTA4LSwM/EzMnQ0tWUgxXcQNHEHwhMjx+BzEJXD1rDy1QVAQzCCp7LSdnUzpEBQYGBQAIGAEaDQcHBAAAH2g=
cell 22 8742 069be61b52e2859b dSpOGHBXe3JoanBRCHVUFDcTaTIUKx1fK2hiBE9kGl0sfU84aHF6dTMDBHRfND4DNSs1ACsvehVMMjN9fWAhaGxvYW0WDgoPDw4NAx4BEwUODgIAAB9o
cell 23 8615 6e38535458b5de47 dV8HOnYIPi9FAEJ8cxFHeS45PA5rPSw1WjMzOFRoSRx9dQ9dVANKOwlhGAodAnVNDzQuQEorWQtaYSFwMjledX8aYnJiWX5/LzExOyYxNDg7OjgwIFIw
cell 24 8513 0dbaa5db5495fbe2 dV8HTz9bUElxLWUicHlscQcyXXQXF3JhIXJMBnU/cTcVY0MaBCpDTH1ZTF8OHFQLbBBNQ0lbIDMJXwAbNlM3d0pNTVplby8nM3MHaz41Mj8yIDo4PD42MCBSMA==
cell 25 8556 2aecdd0f8e069513 dSpYSHBkfiVFL0R3GGdMcBEjBWo/YAsxXXsbHzhwDjFfCSMUQVA7BS8pJ1wwZmM4QQtrP0Y1PARLBScqTnMHeXoIRBd0VwBkLnxwEwMHBA8aEQkHAQEEAAAfaA==
cell 26 8740 e463773298b9f87e dV8HOnYMCXYnPT9jXUJABR9FDGYjBDRFFjYIHzMwdTE7amN5E382L0IRUCYGemJmIUAQOE1LKwlvX3ErBj5UEQ8DWGBQBmReOS0FGwULDRoRDgoDCQIAAB9o
cell 27 8563 e1d61cff6cc621b0 dSpYSHBkaAAMSAhWXF4jTgATCABEWRBbTwdMKFE8HH9ReQEaKz0IeBF2JxRyOnIwdQorKgIBVT0rMDByZ2c0HmcwbAQuFnl0UEQ8LDcxNTIgODc4NDIwIFIw
cell 28 8492 61f469858cb44739 dSpYPVo8IBNnQEh/dyU2WzheU2MvZmR7X2s7AQAuYC08R297R3AFcUETFThDAmtHTC4rE3pCMEZ/bXMiESIsQAA9dVtydWB5fxoZAgsPCQcGEBEGDwsGAAAAAA==
cell 29 8523 aaf43a9d1a4ce9e1 dSotF3c9B1saO0B4UXVWTBVuF1EsZCBlXFl1AQAXRVB+F1w4QlhYBz1oBwpDbG9aNwoQWSVvEUpwCTB1cBhcMmsVfxxXGFYVHD1sayY0PD0+MCcyPTY2MCBSMA==
cell 30 8698 6147865e71772442 dSotFwJidT4PJlgWBTFmblRgICQeVX51ZxoTQDs5YnF+KVweQFBnNVdecg80L3FZdSRuLR0ucS1dV15FKCgqfCBcRAB9NUAgL1UeAwUHBRoBEgMJDQYAAAAA
cell 31 8579 2a316f944b29f4f1 dV9yZWdmaQ8JRWYlfWdARTQZEHFaB2pDFW5la2gTKGdsMkNMPytuKRQqZmlDPA8jP04+Lj8aFCJ+DSVkKSNMN34lPBBdYxwnBGdqfCMzODgwID09PDYwMCBNWA==
cell 32 8654 da24b9484ac70c78 dSpYPS8APmg9MDEGDncvAXZRRRkFYSsGd19uOTdkNQgWTEpECWIuDyFpM1cpIitzQRdkKy1SEU9VK3JsTTxreWcpQGlUM0whWCkoQgoNAgQAEBcBAwEMAAAfaA==
cell 33 8614 088ea90462641047 dV8HOhV2UWloHnV6M0gYQAdYVkMzMRIKdwwNCwo6ci5ueUs8HEtRdDxtaAByAUwiJ3EVcz5FNBgzcgRURBZqBHBOYVdKfWtNDx4NCgwAEB0OBAkEAAAfaA==
cell 34 8664 3756d705f76853c4 dV8HOhVgAQ10WgFlVmh6XnpBAjkoUVszf0YqD3tgegNsVDtREANBL248AWwndQsUPTMgYVVFRAIKfCNoAm5PQRtTGU0pelg7VhsNCAQLEhEGAgoDCgAAH2g=
cell 35 8581 c48876bd02a7f7c7 dSpYPS8APh0BXCMtb05AWWZfDmQEPyhXCipkOhgMThcaUAgGdB8KLDw/Q3piJHoIWUMATkRuFjBOdyoXIk9dDXcKXTMVeCJMJCg7JzY0PSYhJz40MDQwIE1Y
cell 36 8558 766de1b801f70f5a dV8HOhUVXhwMWRVUbUNLdm1/Wk1XEVtnUz8bYwgxHDYHJAI6HTtZAHIQSUNWC3syEwU/fklKcE5QZQ4falNRPxxiDRJ1XnJeU1BIXxkOAw4AEBkCDQcIAAAAAA==
cell 37 8778 cac0e34f591d3b99 dSpYSBMIA2J5Xy1IUDtfWGdgKw48UCAEAhknP0ADFh4iDy8EencJQwQULhpMAlxUVHBSVBx2RHc1ZHV4HQQBHhpjVA9jDUpUVDlQDwULBw4AAwkNAg4AAB9o
cell 38 8699 ddc102a6d89a8dd2 dV8HTz84KnJmVwlQGyobBUtVPCU0NVFgHVlKPXYwSyx5EjBpF0s4dXV0QjRhBzxGO1U2AS4qL0kYGBx+OxN2W2obRlUyGUs1HA0HMy4/MDAgMTk9ODg0MCBNWA==
cell 39 8591 124217135c5a86df dV9yc0IveH4LRl4BHDN0cGgyCDk2KQU+RRMVOWtSWBtCVHZpBngYDFoWBXQgLhtFKjQHN0laRHoKJBdXCmY+ZlA6TFN6ems9CCYgNT01OiAxNDI9MDAgUjA=
cell 40 8715 91a77ec698b4f9b6 dV8HWQwhLXESYhFIPxBCKxNNH1wWSnglRnoJBgJbFnhjKF0xQlRaMyZ5HjYJABYvG2QKRQ9ERG4RcXNnEAkkeghbRxx/f1x1TD4uOTQyJCEvOTQ6MjAgTVg=
cell 41 8494 e1bcb10a0fc2560a dV9yEC4ndgdGXhlMIFYJEGtedQM4bklWaU49bTJoHF4DEXBJYhxWdzARc2ZxUG5VeB9fElt5R1w/EWxHQj1ZXzN6BSNENQc6KAwQAAoCDAAGBgABBgAAAAA=
cell 42 8582 02e08d701f164788 dV8HT0oSEUBOOmhRazUuZXgVaR8fDDEfAUcSUw09XBQXOTxBfFEhQxgpMHoZHVp4LEQtIHoOYF4ZWDI5S25SBkFIBwkiR1IUazFLWR0KBQMWARIHCQ8AAAAfaA==
cell 43 8619 85b136801e2dcc38 dSotYl0GVgk+J0tLRAwZcW18Ly9TXj9KPnEAeQl4IhxYXA0UV201MVdfYTI1OGdGZlALKF1IUX8jAGF8RxwPFkItZh4dCE8gSicnNTM0NS4hKj46ODgwIFIw
cell 44 8590 500f08e2e8ceed4f dV9yEDgUbwQELRM4MUYeVDAQbnl9PWdiHV9qNV98Yz5rRX9VH2UPD10RVCkWE3ZiLWAYeTtiB1dmSgBWHkh7P2ItJA02SGNyQGVCDgYLCAwQFgUKCgYAAAAA
cell 45 8464 af24cbc1cce634b5 dSotYj4fdDx2ViBwByp8KD99Am5LCzAHOCcXHTIwJTsPT2Q6WAZudX93XC8zYisXTDZIR0wMfl9tLXsGajFAER01d1ICBTcGF3JODAkNBhABGQILDwIAAAAA
cell 46 8677 fe27d676f9703451 dV8HT0pnTjI9DXg2VHQKQiEmCil+GSoJVktmXHppchtUblkCQl9gMGg0URFcBRgUCScVZ19IBEE9BTcMEXMddSkLdxQwUQglYCcfKyoxNz82MCk7MjMwMCBNWA==
cell 47 8707 0a404f61a9c46cb6 dV8HT0pnWHR7CgU9cWJsCjUiCnImAwVjbRldKXR4BiMvOxdpPh9rc2Vfd3YDKhxBb21dVlYSSwZ5RAYpRmFMCUVffEwlbVEvT0VbMS4yPTQkMTY4ODA8MCBNWA==
overall 4a7e079d01f9b46f99cb286297714a9554e3cb0533debc1d6911740d2c6135a5
