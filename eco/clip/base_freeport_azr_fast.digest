# Generated file, do not edit: base-layer digest of freeport_azr_fast/6_final.odb, written by
#   DB=build/freeport_azr_fast/6_final.odb DIGEST=eco/clip/base_freeport_azr_fast.digest MODE=write env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/base_digest.tcl
# (make base-digest-write DIGEST_DB=build/freeport_azr_fast/6_final.odb DIGEST_FILE=eco/clip/base_freeport_azr_fast.digest). A record is "name master x y orient"
# (origin in database units, placement status left out); a row line is "row y instances SHA-256" of the
# sorted records whose origin has that y, each ended by a newline. The lookup table cells let a check name a
# few changed cells; overall is the SHA-256 of the lines above it that are not comments. See the script.
format 1
block freeport_azr
dbu 1000
instances 137783
masters 52
master RM_IHPSG13_1P_256x48_c2_bm_bist 2
master RM_IHPSG13_1P_512x32_c2_bm_bist 8
master sg13g2_a21o_1 319
master sg13g2_a21o_2 1
master sg13g2_a21oi_1 2445
master sg13g2_a21oi_2 51
master sg13g2_a221oi_1 379
master sg13g2_a22oi_1 2563
master sg13g2_and2_1 323
master sg13g2_and3_1 18
master sg13g2_and3_2 6
master sg13g2_and4_1 6
master sg13g2_antennanp 301
master sg13g2_buf_16 225
master sg13g2_buf_2 5652
master sg13g2_buf_4 297
master sg13g2_buf_8 855
master sg13g2_fill_1 14926
master sg13g2_fill_2 14011
master sg13g2_fill_4 12030
master sg13g2_fill_8 50383
master sg13g2_inv_16 1
master sg13g2_inv_2 2571
master sg13g2_inv_4 54
master sg13g2_inv_8 22
master sg13g2_mux2_2 863
master sg13g2_nand2_1 5379
master sg13g2_nand2_2 54
master sg13g2_nand2b_1 1693
master sg13g2_nand2b_2 4
master sg13g2_nand3_1 963
master sg13g2_nand3b_1 31
master sg13g2_nand4_1 134
master sg13g2_nor2_1 2826
master sg13g2_nor2_2 14
master sg13g2_nor2b_1 456
master sg13g2_nor2b_2 2
master sg13g2_nor3_1 273
master sg13g2_nor3_2 4
master sg13g2_nor4_1 153
master sg13g2_nor4_2 1
master sg13g2_o21ai_1 1533
master sg13g2_or2_1 474
master sg13g2_or3_1 12
master sg13g2_or4_1 16
master sg13g2_sdfrbpq_1 5204
master sg13g2_sdfrbpq_2 13
master sg13g2_slgcp_1 199
master sg13g2_tiehi 5182
master sg13g2_tielo 1087
master sg13g2_xnor2_1 2898
master sg13g2_xor2_1 866
rows 347
row 11340 366 575b18a0bf394cabff5e098c51158eeacd2618a15c17c40cb6dc88b035f70822
row 15120 382 2fab651df063553f21991ef316a4aa3341623414e711ebb573fef0a3d3c9598d
row 18900 377 246377d0f55a90bcf83d6b8b095f4ae177d092b8752d28d922b396befb3d5dd9
row 22680 424 5f0c956142ed2e4cc42afbef60743681bec2167897b576b8813f298e03f6e055
row 26460 376 b7016c4d18ef0eaff480023a5ca2870b200fda5bbd8c34850761dadcc848c8dd
row 30240 431 be468a43b0d6b1f8c0006a84d552e5cbfcdaf408f8db76a59fffd3f10a20db3f
row 34020 438 39491e06e6e5933acbd02bdd7ca72ffa5d6e2dc5f71992abaed4cafcb826d414
row 37800 397 cb2e24c66d1147d539630e4a980439fc8911be4a255b4d219ad36f869a1c544e
row 41580 401 165fe1b0fc256370a8d5ca6c6d0aae49536e37b30e3c0815c1a5b5d976c38965
row 45360 409 e76be9fa2e1469f2fe25664808dedfa2e722f08f0ab1e4664d22885cf4f97ffe
row 49140 393 667daec1bee3d108fe4388278c20fd14611436ebd4f30b08403bba469ce12be8
row 52920 142 1211d4c31a52db071eda61a6b8c2c54acd9eb4829d897fc84eed7faa7d6543d1
row 56700 161 5cfcd9105a57f295ee4bb26ed39c64fbde48933a41ca918640df96eb2e3bbb7d
row 60480 159 5183e47a59a3124ff617369a557bb3d142194b4c92e550001414a69d9b16a6a1
row 64260 160 1363d48927d5e63eb84dccbe1d97fbb77c2076b11f5d591cb6087550fb625012
row 68040 152 4d6298f30dbcb0c3157ebe90eb61f1839b3a2f98bd452e73de15169447fcb9ce
row 71820 136 a5c126cd2021344395e266dc3f3f56c2cc21dd3d5d39fa7d10da0ade83aebbc8
row 75600 141 372cc537d7fc94188b6d57b62d7b8678b6393eec108c994edcf036605f8f5dc1
row 79380 141 b5c00d43ed866b6f9f495006c1f20ed31fd730303e8bbf0aa3b5cb2056d9c8ca
row 83160 134 935368f953d6b521601974ac9c27e821719931655c8a889e4fdd375516be95ae
row 86940 154 63eb9dfcd7f4b1e3effa4dff3c55f0bb228411ad020b4b5dc4da3f21feb29bd8
row 90720 141 e406f6f5545f736f54c3c5fe9110239c52f6757a01ea6401996992ad27ac7de2
row 94500 140 f46942a7be969cbfde65e40824401e6d91e6c40a0c4003fe0d0ceaaf497c1c2e
row 98280 146 48df0f619d6e50a7e1239e5a659328f8af1bf2aa700345ca8b48c28c8fa7426a
row 102060 147 0d700e50d55642acf72abb38546dc3d32c41ca6d4a4c0434714c4c0a97a6e77c
row 105840 140 2a0f5dbe0cc8004cda925083d9201bb7870e646bd88590a8ec8bf7b501f24c6a
row 109620 147 cbb6e3293e15d410cb0827bc053a5821224ebb8468549df6314a748c9b6ce67a
row 113400 147 296713e06fee19ff66aca5f0522d9587f33839adb8ee84d74211af0202caa43b
row 117180 141 402515d4a6221b365ea3ee663f43bb0a12f7666c87111942552ac8f0e711ec88
row 120960 147 b54e3999ec6f39659f3b028509067c20c328331792eb4bab0a181c69c6c0b471
row 124740 147 d7d500ed91caa5bbe0799363073fabc829abf05b342d03549da22854725b9445
row 128520 136 6debcd3f3bede323baa63262d8073e32877848ca11ac4fb18675605960911e32
row 132300 146 d2c76d7ff99a1fca9c8b037291dbcd7978b6c741124e69fa0854319b869ee051
row 136080 136 e7151bb41e540369eb2000967d00c63816f47864c179a16d9e8b2e28f60e69aa
row 139860 147 f84a4574d1106bbffebf1ea42f53cdd3e6e13856f48862c0626ed71835341483
row 143640 297 491b5ae9dc610562825b41a150ec53382e5fa6ec2c0ceafe608ecbf6a23e95a5
row 147420 311 63f088a14bfb14778b56273882d8de3759fc488e91cca571d8a034cdeafcc764
row 151200 321 fdc98b5d9fcbebbf87e072fc659e626e1c32d52eeebd32c61d2dbc0caa906451
row 154980 292 0062dddb23d45397a142c9c35c602961693381f86872591cf7e9229258aaba59
row 158760 291 d862e3495b7b6583f7161715afbe750775473a50399fa4a3481dc9e0a3d41c0c
row 162540 303 975f096ae6c190c258a51391f04f7cb157e4eaeccc98045ece4984f0507e41eb
row 166320 308 95c337c910f729a9483f5f685789bb27af0cc7e6c1fe240a921f623b4a6fa7ef
row 170100 336 6c87a5c7532c1fe18a914490d405a5b9a1fc82793bb8d0b418d14a5d361de91c
row 173880 312 841ddb7b9fec4b28a5653a17ded87d059876f44085fe83362789605c0ca78b2b
row 177660 318 9b5edb4d44adddef347cdd26b298696ab89a2f702b216897f1be1b47d9872465
row 181440 339 dfc085b5ced5f84a62e31c4159a855d462a8ad5a3c05febdb3cf4393232499a4
row 185220 344 d6813adad3391c55d78a53e0151cf1cbe7eb739cf413287a8d98311e8723037e
row 189000 360 35f8c816593443236ee43bcb263d3d4d4c10296a02a3d9b2b65e73c3e5cfdf8e
row 192780 335 5c3eeca567b69948e81a41a35ccd027e81a1e7ebedbc5d08fee9bec34c71b39e
row 196560 368 309861cc8913a59e570bac500676b63e439c59c35db69983cbfba786d419a6e1
row 200340 374 96a3f96c972912cbf59fe0346a2fd413da3e6c66de23b1b9ef882b191bcbf70a
row 204120 353 ec85ea5a430f5dce6ef495f0d8d9b6bb4de0a7d573f1f485ef963f258dd52df5
row 207900 369 24718760c0d9f2948359855b60f8c78fcec3fdedafda670e7bc9314aa891001f
row 211680 369 762acc5567d9f5cf28877807be702ed5aad21ce0bda0843ece44c420d4005701
row 215460 347 a15d0ab7746e6a13b8ade6ecd3bd621f9d1d6ff8ebd8551e78537b5dae6be926
row 219240 354 f53af24c0e84d780fd0a884f7e0f2df62bc871e593d6368f597e69ff5886539a
row 223020 344 4ec21866160700179f57e3950bf79a6c07d2df479599620ce42d562d96125435
row 226800 365 294b277e6b16ea438953bda9f3ee1449ced865447b557f9f04e8103560b06235
row 230580 372 15ada934bb051a6d3e6995a6935a923bd3e48b7e5762c99b98eee00f159d2288
row 234360 353 7a0f85dd4fa096f6fe0cb4f65184a4362affdadbfab036eef92dea5229880f5f
row 238140 370 3e5915aa7019df6657db278ad7b12bce42185906577069fd4d9e86d73cc13995
row 241920 359 124d9a609d56de1e9b15339648b9dc2e689e310ea0259271f347e5b7fcd9ec7b
row 245700 374 829f48471877c706657d79029c526a884c1f8743249b6c8ec7802ce4bcbe45fd
row 249480 382 ab0640e6029f35382c48cfdc720d436d93f6689ef063781339449c3bfc7c7d99
row 253260 375 b335ab0f58a99680420bdb58bf5ce2804455553d7add00b53a34bc8368175af4
row 257040 373 ab4088762e7f5a3d9232a2055897806d5718783053dbcefd266d3936828225fc
row 260820 327 991962eb9c1bbd694aa50fafc30f2998c5aa551a93935b4a9c0803731e5e1ce1
row 264600 382 0df43c9cf2c7843bb49f5cc9e5b74384959604e2fa7946a33582a68eaa773316
row 268380 610 7d24c257dfaa9aa8dfdea09a95c2d976bf5ae596af9671c22c3304d2e619cf4f
row 272160 581 0ab298bbe6fc9b95bc90635eca3892a34531e6492eb598fb29c640908c1c3995
row 275940 744 1761adcf76e5b70b765dddcd35f0fa1f606161ece858222d3780e0eeb0c65e2c
row 279720 596 0ef5f20135ebd3b5032d75c124a0291e5a5bc01a67d133c984b73262bbe7b8c2
row 283500 612 b1c6745d1ca24854ff701310c72fd53831f06332c8e2434c7a71459f9eb8200b
row 287280 659 13abae574c4b9aa8db9cfb52d7fbb5dd634e35bfef62eb8d2625dbe31718a44c
row 291060 637 4445113b4dd2a9a4ab0162b4107e1f0e5bd06883865bb8627ee2ddb40dba47a3
row 294840 718 da2c5d517030abbdd958a2ccb4e32e6be35b40daebbe7340fe05dbcc772f7bea
row 298620 639 238129b42ac601155f132a3f992a25ced249f36434d93c008953cd9a52359667
row 302400 683 262a49a5ed5e8fc3631555be37174bb76794d7caec4c9f1bd4b269c9d7e24c86
row 306180 564 51b69d9da079edb07bb20052c12caafa559487454325404d96b5735a1d1c6549
row 309960 724 b9a7a166e8a99ccc92a4c6b38950aff3cffef086a990ae79c4127b561d9cd0d2
row 313740 720 1a31e67b6a928aa9751050d5ef824c86777e298e38a9cee2cb7d1a0b44395c69
row 317520 641 17e63890d62e48c060d331fabab013c67deccd9c541b420f2c484d7ea6f12528
row 321300 590 9aeba697ccf8bc6a88fac369fe40baa8e624c2a42f16c4154fde5883e9924cef
row 325080 368 d2794fad7cecafa7d9a4d6f28cb86eb3f1ddc061bfa8c845b313403d1ac7405f
row 328860 400 88e61515ab30727055fe4f618796c18212e3d272c73eac9f80cabf79c3344a8a
row 332640 388 49f66b75e2c20c925b88b6e1cc3a8e528c9222959c5144c2364c3733654c0a86
row 336420 389 fae3f446d4f869f5787ee929889746cbfc1bab13d6035a6c6f61d6a53753583e
row 340200 397 0704f8d77a234cd28822f7e97f8ee717c1d8612a0aac481c4c6d09b909b7ccc6
row 343980 410 89aeee99bc576ee58a8947a8d6a6d1cad2344d9d735a51093f6f1eb84b491ef0
row 347760 369 fbb349b497c70e19b15e0c4156c32d4bff9da43a5f0279d066c1ce402bfc439a
row 351540 371 2d0ec6a1bf0308ff0f843b04ba9cc61dc5926ed95e82099b140998b42d12bd7f
row 355320 373 a27a0d42332343bd55e64a93520707dfcdbd9df8ce7c06866110792ca20d0f5f
row 359100 388 e1b4994bf94008ff7c6048a1c8c9d3352a5d2e21adafa049d404e4a9edeb86f7
row 362880 377 d9a2c926ed475aabb4e1c6b7015e8d86d0cae732f1804b923c0fbc7ec26845fd
row 366660 365 21514d4d4fc969fcea0b9e63c9468f243b68987718d3888c5595a23f09b50709
row 370440 382 b7a86d18169bbafa4170df9be46ee0d67e8dd473562f634c3ac4d43ea55e04f1
row 374220 372 723633f71a039d6c779420ce24afcd9b63bd7796e3476d1b105525595723df7b
row 378000 393 5bb2762d80a883d195c33c5319e5be011bf034b0951865f64edc2f0e65cbb5fc
row 381780 377 029a4d6e425a0c8956b8b093e65cbfdf8efcc981bf7ef4e904a663b754830d8e
row 385560 385 df6f7ef704c3e67c558407ff1cad9ecf8abfc78b6f4c564989a30a073d3449e7
row 389340 372 03c07c21847280d9aceb7a3da7fbe90afdd525ab5242f2f10138a05fa4d00c04
row 393120 382 ea62bb50971cfa89fd34d839f5713cba8a4221bcd16bc3c24e59f0748ae831b6
row 396900 415 b49fcc778f174ac5c5b637dbc72d10342695955ed20d568c2fa9ef5d228accb0
row 400680 390 e82302461e49e9dedca6bd21c4d1ffbf133cb73a5a43296e315fe17be4c4b91f
row 404460 357 afb28fe41ef785c2f73459ea4a9cbf51fafa5b6bbd22659af87118987de02907
row 408240 362 a4bf48ddc0ba4526f7b8a2b47df42dc3224dfffdc1861d54facaa6dd5d84e8db
row 412020 395 ae4f2765c5baf5069f1fefe319ce9fe1cdb9f77fd64ae1d801b28c2323346722
row 415800 393 f49c2e81922f8aad05a28c3b36219b38b4ee1e4d419ef6354facd2283487f886
row 419580 361 432854d2853bd8fd9986636b3f957922e5ecea13bdd6040accd9be4f029c1cb0
row 423360 359 1aa788356ca5880730a3d6d38d5c474e069ff0ed7f5e5d59922e45b9bedbdb56
row 427140 388 b11266ed6c3b4320d8010fecab03ec2b1383c545d423c03003eee14ed9f4e2d9
row 430920 361 390c49e63bbbff7ee78b422c868a01efc288d9e81f2bc0c837d6a955e5f82674
row 434700 369 7a076f51464e3d30e993085458f492f1921ab7b1fb3d28994d2dc172e4117ef5
row 438480 403 52a9a36ca9286d4eef4c04336ad63a57c517ed2a76a7d19a1155e53653d67ebd
row 442260 397 a0aa3ec51b72b6cab0b9fbd864561aa723552ab972c854561f1aaa60b663ec15
row 446040 361 1fa6cc9500dfc95b52af4c58f730d8a1154143abb023d8e15274cbdd18bc097a
row 449820 418 aaa46fbd011e9548dd6657abf4d6edaef9d3d5a2849b329f48609dd06c1822d1
row 453600 365 120a4b81486a97983c3db019a5625ed323a90b7461226b6086ffab715e7a0331
row 457380 392 dddd172bc419eed3008eb9fec676c875a045808d13eada484e6c143aa5419c05
row 461160 345 3b4ab3c03b9ca9f045ba2d09ee7a34d8d158f8b602d7cd27f19387abda6cef1a
row 464940 380 943fa2918c5360d51cbed8b36a3ded6e7903c227bc7ccf357dc62df7308269ec
row 468720 370 23fbf4a7630e25596a82a59fae9852a20e2cfac9e4654d5d82a87e11f408b4c1
row 472500 373 a8a05af35e2d513953e6744f075adca3dedc490f962ce3be68ee1035a5041af5
row 476280 367 d66e7cffb3dce64f3eae754b234ce99e09e1e19d7148283b65e6262301ad02f5
row 480060 387 5e50ca0678bbee3170031492bc5d0b8cfe3eb763881d2f86f9f94dbd73eeaf49
row 483840 370 db7da7dee3b8c8183357d4a24a6c90b59c4ffd1f1aa7913e26c176ee1720a600
row 487620 386 108943a5e250613046716ea629c1444f418b18c2c25597915778563bc87e853b
row 491400 379 420fdd1e54cc4962a0a0dce032081c2c399908368f402d1b8bc5d1e2971ad8a9
row 495180 379 8fc69ea809ebbbfbb5d58dd05714b0f088e1555b0c63b6c783af4e3daf8e8a94
row 498960 357 5fee1880533785ee0d6e7219a0e359fbcbee9f5c839909955ae2d68d7e6366e3
row 502740 359 fc6f756b4449b8fefaf647d28d13b1d30e146cc8ea9b5394217fa560a4e2a425
row 506520 362 67e789c44c39183661e24a49787e0009a840f208383ff90a85be5860be79207a
row 510300 344 071a49bc16a527020ed28184e229cfa9598ccc0a3267a6eed8fd82af03c07424
row 514080 360 daa18b33245a4f67137872be892641b0c4ce134be07607f4f8b440385fafd6f2
row 517860 357 cc1b433fece3de770695dc8484338555bee728a31f05d98390d6711ab0169622
row 521640 393 0b39f905d0cd508bf1ef4d525fd66c25bd1bc58c18be2cdb35185acad8d784fd
row 525420 361 607d377885868b1c2a08cdb608d2da169ab0e05f943d9eab98727450a0b6728d
row 529200 340 ea350caf403b45741d9b6ba9272a4847cb81880b377680afe3260ab9c6e22a2b
row 532980 331 b7c6256994c235ef62f4323a8947c2becc0d56b7f9a81d77bc4cfbd3d3148024
row 536760 344 839878cbcea3c7c2b81e1418f87df4baef597087b055d44a06620865a608410e
row 540540 358 b59c995833c407d85358d7357cd8a12f8f57f93196a50e7ef0ba744bb426b096
row 544320 388 99982579c6643dfe2c5d37ea05f14486f7d5838902c9c47c94f3d819fccf353d
row 548100 382 f08c41a5c7d9577610f9782f770dc73ae557dd8813507893f3a02b57c10e4abd
row 551880 374 03e6e322fb8d6cb08ca8e6ae0d1dcf67b84966def60aa81b27561bdc49fdac01
row 555660 384 2bb76ce70c6a95f14f3979becc28c59587877f9dbb6ae67889bc9d62610c1e7a
row 559440 395 4498d9240dfc608b5f62f46b91d0a4dc6b56e9e7c256e4bda7fd8012c899c025
row 563220 378 b40a23094db3e891ee36e2659d4653a3ad447e968c9d93b5619a6004ac5e5ef5
row 567000 405 f6efd1c1eea7be6433d4c13808f035f02483dbded480c1523a27832f3c8183e2
row 570780 403 6f7f6f0fd8c6bfd4eed7d434cdab628f8de1940c629f3757289323690d10c4d6
row 574560 374 bc6c72a046175066811cdff2ffaea3c262c4320c45abd9c2cec43e6eaf0cdf75
row 578340 391 c03843ad16d33e03d8b7c6aa1dd678d03d379ef78ad2aef46c0561f6831a0546
row 582120 392 e8686ddb498aa340dc04b38d4129091d0133ef7ef102a4e16e55e414ee079f9b
row 585900 368 e62def6c6b2c955a5c0d3794857a62cd72790e527945b38f5813e63b78040bfd
row 589680 423 bf4290a36ba2bf7f8a61ce8059090fb4bceb6f265ef0936bf1e3a96df9f8391f
row 593460 407 968f12d79b5c2ee48c9b39b35dce1c84eba39cccc1064d341f7793df456a5d9b
row 597240 428 169f79702d3451033842da88870299551ceefe9c5371d98c7b5a9b11c2576e14
row 601020 404 17f1e47523a447081f1492398ade2ca4608564dfb92dbb8a39ab31da0c714d43
row 604800 400 266c04079d7c0755f431cdc5e8f7f0be8c0e9f0943c5ec9246676a223db07654
row 608580 402 1b1bec8afb0fbd72356bbcec2be9c3d914cffb77a0004bc8dcbce6f0bf76ef61
row 612360 374 a636015b021652e60cb7cd2adaa3a9a7d839dd7714786d0546647149d532a707
row 616140 391 2cb908c013a7573276d56e0eef03d92f42453e2b47f4929b7ef7f917e94ff18d
row 619920 378 d7894f7d9aa87fc62d498a9f496ecac7834a2af4aa28f90f8b7bfacc2a7c3ad9
row 623700 370 f9b8dd33b2087bd7b39a00aa746a8eb6bc64b29bf20e1ffdfbf04944728184af
row 627480 352 acaf8feb8131556e01b9d9dcb62c46fd76f3edfceea4632f4cc885a5c12fe327
row 631260 358 c4d0985cb99f9bb4307c5b22d595b7b444869a50383c4303cd34e0b0bfa17283
row 635040 366 32d8ed1757450f701afde8a8c0552439f6987b7f1dd433bde2266359eba4e1b5
row 638820 332 eb2f69aa6eeb3d63370d8511acf0aacdfbea51da1c6920c47b01022b458fa017
row 642600 360 859b72d0cfd56e5202ec786ff8e12682087eaabbbbb44bc392a860809fd91b2b
row 646380 355 d0ce8069544c0ccc4f834d471bca84a3f2ddd71a8aa325bf5e4b873498531615
row 650160 318 caa0ecf794b9842df3b68577b75c91da2a10a3005e4f3732191ad4966a495e90
row 653940 313 334de2105480da5bb4bf9d30910a95f0880bfc03479b515714d90460dc7171fe
row 657720 345 d5901a9f0686bda6433b5010033a7293527830c845036bf78bf0c1f33042d4f7
row 661500 332 dbd3f3460f628f95117e9980abbb4db613b2cc8630dec766231abcf9746124f3
row 665280 309 0884c165b44a22e14d94eb608f10117172cfff8a77ae3a108855b02c5da2b798
row 669060 300 35734da815c61dea7de8ab7b066dfc2bed179b0f73d629be6db9e86113583e83
row 672840 358 5f9f622f5e881bba6934bcbacfc6da37c6d9f6a5d25809dc6a7b0ad16ebf5ea6
row 676620 368 16b16cc4be53a705c0f6db06adaa63d9d626a111f49422592bdbe8a76c3a00f4
row 680400 373 ffb829d5e710673d9b6f56ad35fb7cb19f9f31709e006b8c0bb25e54b5ed5e93
row 684180 329 4897938e6b52494602cbdf4a7a65896479ad0226dd014087b9d254ce7e5f044f
row 687960 357 d400fbc5930de5a745613a1ec2408cf727279fc9a8c3663bda71bdcb8660ee45
row 691740 365 913274f3a207173ddb85fc4ff51e5ac61d9665d3b5a24bfad199e50bca2967ef
row 695520 368 79822c1b41a7abb2806d494d1442f2ad66ab7f31cc0361f8a79fd0198b941622
row 699300 348 39479af3873a33f34fb5a985e507232a121adfe846e1032b3dabb14953165d47
row 703080 369 bca43a2ca813a80528c64e571bd425c018225d9e02f06d4eae29463d110cf8e3
row 706860 354 6bbb7ea576d2b31eb266879cf87d4a153a9bc057bce9f9f4f916f28054f9f7d9
row 710640 357 b64c9fc458a53e62fe9810c5d4a2444f261a2bef6efda388e3608c3473b533c7
row 714420 363 feae06742a1f35fc5a4c4ea4d3cf395b3bf952f34250932f7279f774784fa65b
row 718200 376 aa282407b7c70ce41d9e145d0ad254361642e6df5ac0138d22ed2c4e38454515
row 721980 386 64e0d2d25e262c21538380a7a134a697724f015cee638e6213d33638b3cdcb07
row 725760 331 d96cea6d3a77645581fc968086275d16e22b88e93235d5337ee0efbdf4171585
row 729540 375 76f6b64abc8f5a4f953135569116b4ad4e7cdab9193d3ed84ca285f63501c217
row 733320 384 1ca532f9080a896632e8491f7e3abd14c1680042250d951703f128325e2cb9db
row 737100 376 ee02b3bb37646959baef86cd5024bb682407879ee5a1259e9ccc4b428a970aa6
row 740880 376 7fc62067944e5daf0061eaedc957d7d964a6d356ffbd1951ea072b4a41a3948a
row 744660 384 ee608d18a9dc485a0bd7caa0cf43360fbef6f1a91d56980f979ec8f16e63f029
row 748440 380 0b476522dccb51baa6428ed123f19bb010cc46c69c4edcb6e9c4ed7c7e3b119c
row 752220 570 83c83efdc891c63d103589bd303da651d47e19ee1179c3717b90fe07a08fa8e8
row 756000 594 3f2ff04087ee00e662e41449d491cad6db67ba62b14f7c582e7a223b5f10700f
row 759780 747 d745b082d4bbaae6bf7f0e56a27d21a88155a7dc1ece8ee30d41bae4a556678d
row 763560 619 9640badf0a8209aa69a2d2b70f9e0fd68ca3e60bcfdb817d3d7d8621c96bd2f1
row 767340 578 a4688642010efab7e816f562218db0210456f636a8f04e92ae6fd42117dcfde2
row 771120 588 495d4539b785b22df084e3b1dcdb8d4c4a3e928f365016f1d709c2e78c624373
row 774900 598 3b1b9378e3dc804fc7c9001fbd6c54b864b42f04dfd885f26b012e32d6fbaaf3
row 778680 619 762b1a15fb10088b02e834e9a4bd43c9e6d836a88c731cba9ba5f613ce0c20fb
row 782460 563 199d6cbfb93f64deb9dbcb9942f3f8be47120da302f937064d3f04a9d7603e88
row 786240 612 84e4cd2dd6d0af66ce6903e3e5cf80e6c2eb1d2d0d03221a091b3992e18fdf7b
row 790020 536 052e45f67207bab47b7bcf4475cd5ca143521b7808aeeaf59f0bcf6591ee5855
row 793800 541 d0cd72f8ab7afd7e3fc6991a4f8f1b0a856bce1ae3552f735e0bf357acc53ce1
row 797580 660 486e6e9145db65cdee7c0b51f6504387d1fe50ed9c4438c0e61aee3755262224
row 801360 582 676268fdfe08879305651f29f62b413b55f2f16f2ed40c11a2dfa5fc8aacc0ca
row 805140 651 6762bac73ba92b7cc2594b61f917a95b0de7dc3ba0168585857dd88934b5bfc1
row 808920 324 aec707d404a846af61ae9f028f6690e000bc21abd1515c3fa9e00eeffd22600e
row 812700 354 69184dd78d8d2cb846ad9e02269db5e45b50026ab2a272e11477b09746f9c2d2
row 816480 345 44e724c6626b71b778615d70094022eeeb9fc27ffa9f76bd2ae58de4238cb6c9
row 820260 367 d774c5dc4e8b81e02b46c8baefd65d06ae55dafa9af48d365b7ab5f30bae4e4d
row 824040 391 0bb0ad355d9230989609b19b9d53a60b1c57c5899ca1212b0888e961becd619f
row 827820 334 d59ddebeab161084c5a7e69cb71f87834c788f3193a2279a7c0ddf205fda119d
row 831600 384 b8afc9a6d092084134bbfcc5fd6bd5fa547703a4a14e1748c0530c66de0bd525
row 835380 388 4f3d3abb2cf885e573739acfc48dd7989777c5b53ec7da6865da0c135c217e49
row 839160 338 038312748b65ecb40057f347c24044d4df4603c06de132731132a49bf5cddd86
row 842940 389 7e22a1d05f2fd876d57508d45d0eb493f99efb41a35eeb139119c57427d0d29e
row 846720 364 b16e5b6e96d2be4866abe5ab96213c006aae5db98fc921165be976f30a800d1d
row 850500 376 39a8a1b86b085ad1f312b10719ba07bfa13da39a66989c7f8d1025cae5e598a3
row 854280 375 169ebabfe72b5a6c0391522896ff50b0c08c078da26799b788ccb226b68b765c
row 858060 403 d7ca8f22ad2139a8377f35a403fa04c8c533b0738b40e0a98bf4518fef4e2a24
row 861840 336 94d381795646cab18001590097e5b9dbc87229b0fc83c7536ffbd09ef017b6fc
row 865620 337 93ac05e740a29417362dd864c29e1209bf1e4d939e8daa6a4fe1d6b44900b91a
row 869400 382 afc6d9b908baf7f865563408eed232f91f61e80680bcaa913ffca7b16c177339
row 873180 350 a7abba7ed329707a5667623d1f63a24e5b59f1c806aa24a6b37512f852cd01b1
row 876960 368 8aeb72f07f457f95a4df47b0bf48cf9ae6a0e889eaa2444cba11cf94a6e2b701
row 880740 336 66130ac463666168d492100c89046d1d8f3353b9e849ef3f0d7cad96da2937a9
row 884520 360 5f6497ce3fdcf2b6720f327d5519c5beeb07c1cacc0079f0c792dafa81071308
row 888300 386 05638771d79c20bb5112c31ea73e91e3f54b4af59cdd4b6ed0baa13c2f18752d
row 892080 338 bae47dd76f689242cce4ff09807b3ae3722d8b515ba881d22b6cc3251f2fc7fc
row 895860 388 0a20e65bf89cb7be9c9f0be192aaad25f895e36b2e46d1a7350a7b0b2f21f01b
row 899640 353 442d5fc9b1be7357b0dcda31f564a29ba99b99a160fe20cb9b8dbf22e911adba
row 903420 330 b70008a204b913d9aca299ca6a47c57cdf2f3fbb7a92a0ec98c50dd835336515
row 907200 359 db7b454845aea9ddf196d0f9862fc0d041e590f62c8cc2e7b3c6052d07b07706
row 910980 349 77d67108d2a639fcbcc9fb0c47515eaad1827427d59c14e211bf177193068d32
row 914760 321 897acf80ffb4209cc235632a6cb3e8335fa104c0a66c5f9f95ae156ec5d86b59
row 918540 326 1fb35ff32f20b506a953632708d4ce7d13b86b0458f689e8c83964524f9a5f2c
row 922320 328 699e55781154c6e679065b54866c7ca2ed2e242df34cc03b466db8e4622cce18
row 926100 297 acb8a8f2ea808e7cd4e14b3a2046cd40aded1f3a8165bfbc5cc9f3018293e38e
row 929880 303 09e8a4254552d748c2bf26aae0aaad9c8a114fc53b4643840edcef5e4f5447ca
row 933660 296 34ead1a41027df54fdeccb23c8980b3d2dde4aa925f70283ce849ec40203ed15
row 937440 294 4f9396c6bac088fe7de00d69763eba52b099917add491ffe69ec896c39765683
row 941220 332 98d5fb9991293529a163302b335af6160b65be791a34adf2289156863d1bc13e
row 945000 286 a057d78784df5f73eac4ec2bc2df12d7c8e9773a008ed2696697b0a57e24fdf8
row 948780 285 76c5823742fec39a26742e9fc66393c5285766d52952816bbdaa8644b6df3363
row 952560 312 f65a9f95e7f27e49eeb3fce3746c2fab0b56aa8d7017be5a743210a8e1497892
row 956340 294 772f9d725864c15ecc54bebea17253ec49a11b2137a5bd0708399689dd88a781
row 960120 292 81fec392eda1bb6becea9c5fe08177a192b72eb2de49e50e7d1e296f5b77369e
row 963900 293 28224f673dcd4f7f2973253ba44b99dcff5970d800707fa5b0ecd215861aad6a
row 967680 311 7bade40c746b6ffb8619a757c82e1bd40012a510efb257a423745601905f055a
row 971460 264 d487784df15f45eccf4b05419a81b419936b4a3a8428b5469220d297beecba32
row 975240 289 aa22095e32fb5cdd1f0eab25b76f56882770bda470cfae24424b92afe927cb7f
row 979020 279 a07175d5bf69b35a5254da777cbc5917f9eef979bce1d57bb97b60001e9ce73d
row 982800 301 23d3e02114d0bced6f52524f6a0464d77c84146a999aac38c852e0eed36e873b
row 986580 332 f70d8a0d32aebc8ac387a7efae17cd6cd32c8819d19f8ad1a7115a2aea8f1553
row 990360 286 ae15fdd4519f3333c499dda444488db0802cdbcebe46130b333c3fbcd829b19b
row 994140 281 801337bdb8043e71461dc46edccc368df35e81d2c575a852079cb93d1fc527d4
row 997920 336 e29f405875691bccc37462ceae27591b29c82838219c5ad793854f705ef25f27
row 1001700 267 2ed4625b1b009b78c093fab38c5fbea901f289fbc3d50e7b6d8cfe57f33d501e
row 1005480 321 53653c199de677ffecdd25ad8401352e731ccac14fdefaa1c4020a4f80fb0116
row 1009260 312 9bf78020f52a03816278255a531f3579eec7291e721b726e8b05b9994a9bc5c2
row 1013040 314 8685b2a9f2cd9a5ba2cfc8c7c87ee031fb39a546c8a4f9c3a8202d99ed82f3af
row 1016820 317 27df1d52f277620ff463005d94e14ee6206c38558c28354846be035954b51343
row 1020600 254 b90c2f80418ef93528c2a5d640e4cb9ab97bcdb3d6303c43a7760434e98ba46c
row 1024380 560 51f39fea88d63f455fcda3192523a498005911e5536ebacd5cc697e1fdeb9c05
row 1028160 535 777f55f8b172e1f08cc33cf750cbe29b05872671cbb147049f7779f2026c4324
row 1031940 585 446e974a1c6cea1f800b77fd1c0c43cf2ff0cc029b0da84aec85d8fb7181782d
row 1035720 543 5a6469f9722e6ab2c269466368924aff9fe247f6af684ee3fba41c2fee0e4db6
row 1039500 564 50ad88b3484d52a327528e76230d5a91924ae11a17d8d8d6750119e17fe2e557
row 1043280 544 02ab1e29de6d3f6ff5dad498f1bcbea9451a590f19e6d62819de70377fb6c765
row 1047060 513 d58c0d670ba5f2ff259e493259a90d690402e71e72ba210105472c7b540d22b4
row 1050840 573 102e7237251eb6a7622a151136c752f07e9a06cfb78011a75193ebb1fa6d3ad8
row 1054620 595 122fc9cb2f88c999a9677144ce327b5ad75d3227344b6d22791713e6d53a7c13
row 1058400 575 f572abedf6d3d7910a85a126298da1375067083890d01b8835aa02ddcc3884f1
row 1062180 581 6bb204b5ac6467e3f2aaa884c7ae0f7ab56ccd46d0573e17de5f7818eb28fce2
row 1065960 590 7dead0aa2ec183375e40c40590f3863a253c6c9882e38228780ade2132a74fa2
row 1069740 623 2989535fb54cc2695ec710a7066f0cb3c278ab7a62f580435229f184d3552c5d
row 1073520 613 3d875e9d94070f55d6143c6e0fe36d514c7b1698d9459b91b374a7f3e8b844d3
row 1077300 591 ba7024c620cb00e18019f15d6c20d032b8d5f1fcb2f8ac4d81092308c31b3507
row 1081080 705 bda70098c0c93b776141138e5629756511eb77b3386f9b20d243a1a6fdfdc473
row 1084860 601 63c99e2d79b5209c75b7ecb093354e6c8f9621cd66b12ad3ca01d312831a5ddf
row 1088640 614 243a010dc6fe644ebda827adaf71e86538754557c2174e82af0dda9cbbcbe5b5
row 1092420 608 0abd67474c28613e05ff58b30fba8ba530f175a37c675cdee747fe2d691b2c6e
row 1096200 595 590907b55a39ca9e83f6308cbafdbb0adc91256de64d428ec88fb867b2e379ee
row 1099980 566 7a5c6f4153b024f395329b86f7d81675bdfe6dbfcccc1effa04a534ce5783860
row 1103760 561 bcf8992e4003791671b8f18d836006b39df6a9b79ff22545b29b72bf9de6a05b
row 1107540 654 d6c6db80bcbcd95768501930422c0dd8b9b77f5505d719546f39e1fe1fa64a9a
row 1111320 613 aa557139b48814acb0fa9ccc3d052a9205cd879353e874f169b31b03c33be31a
row 1115100 617 2c56e99d3321f8667955c27630037e981e1d0ae1712f8fb26c8cd8e692941648
row 1118880 615 66f975dd201ebf4ac5b46013b9bdb163d58e536f9bffcb7a72845a66c7f54bd5
row 1122660 602 384f2cd7b7b720141dbb2730df1d2639938b1b9991cfab263460af2e5f95d0f2
row 1126440 577 d54600c3a19c3cdb42c60d0721aecfa396a94f3238efbcc7d31b30a6555eb673
row 1130220 537 d3239e31ac6a6cbd9cf7f33478926fddfcdf2ee0f5180b19c7e6eaf30aa2b4c2
row 1134000 577 5643471af6a934d19f3e300955d25adc1a961143b3d99d6334f854a9fb8c04d6
row 1137780 564 9094c671da6df1d2d588f129a8c8458cdcdcf9b00c2875b09672be6fc5617ea2
row 1141560 647 1d82b82e81cb7aec6d68a238ffc05d8932edb32ca31ce58a74222ecc0885b695
row 1145340 612 62b5f7f86bbafde63b7f4a0012c2f74cff663efff5481c29070cc48352bbda4a
row 1149120 627 4318341475f0c1056ae8ae0d2b82a9c81f2377702a12df63042d5f53f44313a0
row 1152900 630 f89f955334ce7db2bd63b6e5ae33d83e74028a8489933b57f7bc00e869045e56
row 1156680 593 6420edb981f553d20a41da9f9f8b56758373ffcf2c546c9ad9899c77aba72ee9
row 1160460 596 c9ab7e37eacdf18b4ca6d36f4092fe55f5b86b8ec3accff3ab42f5392f64c4a2
row 1164240 584 bb37570918e2136b1274948e7aacdc2b19e374080dfeecaf7fbd7ea05a072c4e
row 1168020 528 c89cf0e38e61624340423a38f6c338562231fb62cf832fbaa4c521370a0073b5
row 1171800 527 8ae894cbb77e914a34e5c2fe6734de2adaec91c5bba16fe63f6800fb47dc476b
row 1175580 585 0e4485118795bd9f7796f34d72adcb0a0bfeae47a92d057e4590202287f31925
row 1179360 559 8d98d0cb29790a04f62b4be84c4677551b731c21b0864d9f4c2e768a99c1e60c
row 1183140 564 6e52f411ea46fcdf5ced64c9ba77a5bc90d232e4e1845852118574f69a54beba
row 1186920 381 5fea70190d2957f10c351bf6a61ac421a48fd0d0e246abb6648718c5301b6908
row 1190700 383 33cf6e15718f7ccddf10732e82df68ef2dc05a7a157a24b5edb79cd3a9e6d607
row 1194480 392 dcaca62cf67b6391e82fa250fcc66dcfa16192a3c9924f1c5a80d511b2cfacb4
row 1198260 428 ca212d4e78664aa5f8c5b097fe6b13d99686efce547d7655f9219881f0af87ae
row 1200440 1 74192ae2a9a6b33180eb58fd1474b37c6a920a38f16b2a3fce07e2e348fb013d
row 1202040 411 7c49272ea878460fd179d2ed628c5867ab4508281b846d9940b4b72d995e3f6a
row 1205820 408 dbe55812ef6bf8d1d49fa0c57219a9bc979b286020064c012310785facbaabc0
row 1209600 401 9a3deb06b5b0904c3ced2d6799c24331e71397dca285b8d07cdb958e0181c59e
row 1213380 374 c6196ae6267b04df4d64ae388f753d14b4b414ba5ab48fcc0223b744680f02bd
row 1217160 398 5d8029ad24e2167205739d3b7587ea85f7268ff4274f288e60341da669cdbb94
row 1220940 401 c312b46509d40584bd2e410c773cf899dd26506de6a7cce6f03f23a8c2c3135a
row 1224720 388 6c36ab124d0b0d76688c3bec31d8273d79515c52a639ee8db046875685e118ad
row 1228500 359 11c5745a69b9f281c6d120f9af7bc8c0dd02f9c78ce350e36e3f24e4e3f8b47e
row 1232280 396 033b97176160f49cd879bc536b8dd1186ae45bfa4b4d924df17db565eef532b3
row 1236060 373 0f81bbc4616e2fffa44163a3228533c0bd853789f4dc0d2f18cc73746f20f78e
row 1239840 426 cb29bb44e66eae0924791049d3424448489b94320ea5b21bc53fd9373f6f71f0
row 1243620 381 0aba6699ee5e2ad503ba5beafd9803856c2d7816697f131031eb580ffeb2d371
row 1247400 381 0b2275bf9b49da23d767e855c528fe62da28143f4db38131a2ffa64e0b34d432
row 1251180 388 115b993ddafabc3f19448fda87f66c264b6abc29ec9109740cfcddbfe9f8a1c7
row 1254960 382 647e3fefb6e65fa2ebf2ff9c496229c34cfb215f884083af1b87b445b408ec9e
row 1258740 394 f120c93bc1485520ba134f42e9b6bf0c3e16d29d03b606a5a575f0f1c152ad5c
row 1262520 409 7233d8085c3547ffe2abf288196be41d859d8e85c024635921ec8fa9eead7586
row 1266300 397 28e0922334c1dcc66a84200ab69fb782fbe12c6c25417d4a80b87e000151ba32
row 1270080 414 5b3561ab9b021b497755a8923e74f3f9a8942209fadb6f907782366a24144460
row 1273860 440 13291d5ba7a860b976150d1ac0c5b3a695b9ef581b0794f35683368e1a7b25c3
row 1277640 436 92ca1df44bd92281fa95f3d8fa37f273e55ed1877324f31bcc5b9d13d6f5c1a2
row 1281420 423 9515a0629efc8f39b80c9f6c6e9bae9bd363a45faf48d4f4a27c8fd49887eedb
row 1285200 358 73c458060cdb9137a526eed4053e786654b952a84a59926525ba3055ce4993e2
row 1288980 334 0d42237ec9cd0c48f93952452a4b81fb7aba6f0619dcddf2178973cb02296166
row 1292760 407 0b586589cc7405e1a962c6c0fea225179ead64e78a18e8325783b2bc6ca79cc3
row 1296540 334 539d496ee1f523706836430abad32a57f5ed162b5566c722d38cb8bf7d7d6a02
row 1300320 340 d0ebcbb1c0cda500d1fd434f2464418313fa1f2ceeaf34b9b879a95b6832871d
row 1304100 352 d56dd5b242b025cec375ae851fb60c1c1f42a114217bd219165ed80a0b2b6f56
row 1307880 364 2cc06eb530e89664db24be4f65d564cbce9cb3d26d4b04560292c483e3071b9a
row 1311660 365 a070c99d5481c3dd5e9e76fb82fd254cfc3a4fd0e2e902f68fa83209ad6fe8f2
row 1315440 385 efb901c1db427cb1ff6a7f6b2d413b6d34185b05c374cdfe05c1f069640e6adc
lookup 3 16
cell 0 8590 3d2b7a4e42b1fce0 dV8RCQxxQ38YExEMTFEJPh8nL0dDa2xGa0oTH1dkDHwjWT5KfnpdDy4jVXUYNShKBB4KCElZXDw0bSNRL3tpWyo3eztwcy1aCRMGBQQEEB8ACg8MAAAfaA==
cell 1 8762 9cce31dc010dd02e dSpYKxwPChI1dS4sQRhKFBcDLDZqNSc8UVojT0loaT5RSH9dJWZ6Y197SGUAdFtbWyBDcC8tYw8JCxYQOVwYdnRoX2gRVEoXEQoGCQoQARUCCgsMAAAfaA==
cell 2 8554 5a29b9a532672d2e dV9yZWcFZh4laW0WDVAzIQVjMAlOcQg4FishOE9QHRRJOyIZPiAlURo9A15OOwQLW2UxP09TcFo3RCB4ZjxpVXBWEhY4JRMbC2grUwAGDQkKAA8JCg0MAAAfaA==
cell 3 8484 ad62005fb946b584 dV9yZXEgWiUdJWUfXGAoBHxicFF6Wj42WiFaMiFjTk5mQwdAPG8bFlJTMz0fDkkScwhCG1QuJyFDZVtNHXtAO2hkWCE/YShVAFhZFgoOAwoAAgoOAgQAAAAA
cell 4 8523 304aa4411a957dd6 dSpYSHByOGNFZDoNLhBiYBlYA1tfAXdNWggPNwpOdmZkNCpBSS0QFjgGAxoTBFU5Wz4IF1QnOx80cnNRYidXSVgLCFo6Ii0kKhtiZyU8NjsyMCw9MTA6MCBSMA==
cell 5 8594 e31bc4e148560f24 dSpYPVpJHG5mIT5vWVU3YTIcTjUpNR1vFWUzLiF/P2kZW35qTCslcGteWAoWLyYOZQtTDncOGXxPMHU2N1orASkFfBUDfEw9aHo4TAAGDAkOEBUGDwIGAAAfaA==
cell 6 8569 6bbcf593f1b7f949 dTxrR0QdFEclXhgvQllMEVdUQzJnA1gwI08dZWxwA2NqWgsmZ3MKNwwuCAcOYEJtHhR1WxYXZy9iUklaezBzVlNcMjsMGTgzMz82NDgwLDo0NjYwIFIw
cell 7 8670 2ba601c42b2547a9 dSpYPS8APgsyMw85Zi0zSAZBPVhqQ0pjNDU7DwQZZihgIhhtAggQAHBxTEIcHh8iFgVMEkp3eHAEfx1xEUwDWEYBCF5vFRIfU0AKDgQOAR4RDgALCAIAAAAA
cell 8 8539 4daf3975b5c7f3fb dSotF3deHm8KSFxCI15lIRgaZ1NBc09yP2wPdngHBWsJfVQnZEMkPDRsK0IvFmB+UGUaFktnIEI2E2lPBhRISGtND0ICGygWNkEmLjg5Oz4wJTM8ODowIE1Y
cell 9 8703 e43a6f56ebf01585 dSotYktWQB8WWxI+Y3pkIjFRHx8TLXhxXxVFDhVpUENMeTZQTBRXI1sFAzZWMkJQG1dAYyFIfxwvERxWZVxdKEMRfxMuL1lsOW8iNTYwOS4xNTc2NjgwIFIw
cell 10 8781 5592382c7cd39473 dSpYSHBkaGMRXXV9VkgpVy5BZyUwTXoeew0FWU0pGww0JF11I0xmW2IfKSdYH1IMCXlgAlwkTlEtPSsMejNkGAYNF0dqIxo5Wnk7PTY7MiA/Pzs2NDAgUjA=
cell 11 8552 cff53ad9614451c9 dV9yEDgUGk1UVw8vLgNNFQNlKCQkSFsOfgdAMHETfHcGGSNIEFUKAGp/eBBzDylLVnw1bmdDKDJGHBUoMQpFMy5rZkEmaQZ/RhZJFwoCBwoQGw8MAQgAAB9o
cell 12 8554 99a3ecc9be701b9b dSpYSHBkaGMDSyR7MVB4RT0LXjlVF3IbLVUzGG8ZZ0p4QgkhJFoaWGx4SCoqWERDQzgcTmZUQBoQaQBSDDVQRQgoM30bAQMYSCVIBAIACQIIEBgJBA0MAAAfaA==
cell 13 8632 5f5066a7f6a16d07 dV8HTz8uD05dGm9kBzIcKgVHGQh4fA5sQW19KhIjVy9WYmZga3sTJBoHJnp9Qnk7YyMzLyNEJiRtBW56ZUgWOWdSaks3ZktaRldIFQUKCQ4QARAABgoMAAAAAA==
cell 14 8662 99d17dc9554c8934 dV8HT0oENB8PKyYGDm5lfhNmADFhPAYpITBhGFIGJHxOQy5AOlx+YTFyNncoQyQheAFZAj0dNVJcAn1CDEkvLS5iEHVvXGwWa2xYCw4MAQgEEBEIAQAAAAAAAA==
cell 15 8614 e2c42a7c7b48bff8 dV8HT0pxCBdRLXY9QxlkSVhHXA9KNGghWnsweH5nAycGIB9dFX80e0VNaGcCXh0xUwI0fBEeDihODRA9NWkfEnkhOExvElxTJwRFRRIJBwcGEBgNDAUIAAAfaA==
cell 16 8670 29c0cdd72d0bc0e5 dSpYPS9jREV6LjRvC2hQeVM+b1o7H1pCUHgnNF8tAGRLaDwOJHM2Vwo6MTR3aEMKSkNIfRUnMxZXU3JRCz4jVVpzRwFYRXIDdCN0VxkGDA8aAR0FCQAGAAAfaA==
cell 17 8523 a6adf419650acbe3 dSpYSAUtXEARXhlOckJ1XT5MalwVLXI9XWM5I3NmagcGGh9rDms2XwwHNUhiGDcubwtkFSwPdQxZTmR1FzEcYh4IXkdBMEAbI0MMIyszODk2IDw3PD8+MCBNWA==
cell 18 8464 bca9edb9ce96808c dSotF3deCCk5EDdgXhh+a143SHNyEUI9QAx0HCN4ZRFCH09aNjtJPzkvIVMaIQl4PD4BRhNjFkAaBEFGUHIlamAGXCx9Jx9PZU9kVh8ECgEGAAIDDg0CAAAfaA==
cell 19 8570 ad70a185d153fb90 dSpYSHARN3JpK0tmUwtdWTo9YWZYaEQ/WlQ9JBceMCsuaFNhdCt4CRp4eikqVisSWX83ZmkLJWtGVzELdjJkUgYUdl4KC38iW0YVXhAPDwIIEBMFAQ8OAAAAAA==
cell 20 8578 dc926e659b9cc219 dSotYksjajZAKxQUOnVnFGBGYkFfa1UdOQZHaE8WL2lFKlxJaWsNchFSSAMJEll/cQpfD055bwYXLR40FxMtRAxUCX8ZAB0fDQIIBg8LHgEWCQEJCgAAH2g=
cell 21 8584 0b857a7556cce482 dSotFxQydQ0cIRJYBFkiVAVqUlZBRgpnPWVKTFAFGFgfACIDNykMMwcAdTQKUFolDy5NDAhnCCsWJTxyOhNFBFgwfG5rFkQ5XxADDA4EBhwBEwQPDgQAAAAA
cell 22 8787 71c81ee61fa830bf dSotAVJ0FiofaVIYU112XgQOcQEVMjZhHUhICiRsMkdub1ZbHlcwWW1nPSxkP1oCHy4gV1EyZUAtBkYLWGBwIURjPhtwb0kcQDknPTs1MiA5MzI5NjAgTVg=
cell 23 8597 553bad1905867522 dSpYPS8AXQQxaggZAxR9FFoxfCopDh90QlsFDld5eEcWWCkUCyFBWysBUnUOOl5rdi5TFEMEDXMqOy5DDT5IVj4PcFF6OkUFW2cyMD09PiAhID8wPTgwIE1Y
cell 24 8664 fcc236321ce57606 dSpYSHByOHUDUDNId2wBUjZieTANfX4/GgJzdlwlQTkCXFRpaGBCEURTHzNrOC0eE18mMD1pYXtdMCtVbSttRARbBCg9UlxwG1Y+ShwJAAIMEBsHCwUGAAAAAA==
cell 25 8668 317bd46b9e2a13f5 dSotYj4JR0Z+USk3cwoxAXs6Uj14QhEjREBSBVxRTnEoOiI7c0VACFNcI2slVA8Gf0EfRUx2RXQYc1ZYKwJUVWxxDxViBFQkASAaGQQKDQ4QFA8DCAYAAB9o
cell 26 8566 09ff048fc9851bf9 dV9yc1QKMQsgPVwRNhJ4fgcecmkUERNzUiAsdEd3fGQACQhAISQROSNTcHcwfToZMlJFVCpTWXBDMiciEnYaPFARAGEqZ2NuVgQHDQ4AAAQKAQcAAAAAAA==
cell 27 8585 00b557796ea804ea dSpYPVpfOUR4NEsGMF8AGWgGWBBtWnMBPUhAZHw5TlkRZUsxEiJZCVYqegkeGQFRLTRRdgRgSR4ocFx4fDRadClnDi0VUnNORRxALik7MzkqMTEyODM0MCBSMA==
cell 28 8551 8f42c83923c9415c dV8HOhV2UXgKSRlJHyY0ahADWjcXTT8mFHhFI2kGWWoReD5jLVpjCUdfCGg/Kn5ENlRYYRNxAxAaTkkYATJOdkoAPER9bHBEIBUxJDc3Pj86MCY5Pz06MCBNWA==
cell 29 8695 15d6d4131745b36b dSotF3dILQMnZkk9NwY/MAsHShIVPXtEMAJKKSpATBETETZBYjx7OHsMcQUkaxBqIDIsURtSP1V6UDNJGAtKNlt7H2YQGQIZfwt6YSQ7ODokISE+NDEyMCBNWA==
cell 30 8618 5cd303b2e1aea78d dSotYig6SHJkQQVqQHsLBx4tMjFhCk5rZCotXV0BFzQjAlYNTF1Hakoba0F9DnlIDwQ7Zw9HSUcaSCsgWAYSBQAHDQR+FgtcFDkXEAEKDxIRAgYBAQQAAB9o
cell 31 8663 241593b815c327a4 dSotF3dILRVhMT4FPgZPOSxHaDpQbTkNaFBZBDgaUjAQTiYbEHkcUkdCGFBWbjZJMGUaATJaEzVHNVxTUBxtZwZLOm96chE8agISZz4xMj8qMTo8OjY6MCBSMA==
cell 32 8667 1847b7e7e524434f dSotFwIXXxMJUDlUBA4mNEwWEUcyfm5ROCwdSEZeNSITMHRhIDMsf04BYltsLz01ZwUsHH9nPUQlQwU4e1dNdR1Gdk1lawl3VVtOdTU6OTUyMC47ODA8MCBNWA==
cell 33 8480 22e7439aa6385f54 dSpYSHBkC2xnLlhtIkh/eS9saFVrJX9kIlBnR3JQWRl6KQ5aPzRDK2oGAhtRKTlYLQMYSzZROhRGJw8bNlYQXhR3aEUSbnp0OXcUGgMICgwADQ4KCAwAAAAA
cell 34 8520 58e5831e89c002d7 dSotYl1zanRKGUxYdgpidgRcAUwrfTRBbyVjNHx1Un0hNDJoLjlZcktEVmNjaDhZUmdDVVV9OFwGMAgBMkUWOi0RIl5gPBBTVBATRhYJAQ4YAR8BBwIOAAAAAA==
cell 35 8710 bca1e9f2e585046a dV8HT0oSZGpjPB5Xcm1WAHATRndLQ1dQTWJyZHNQHBQ+LQgSBF8WCRMAKGZGf34IFChGQV5rAipiWGt7d1UvaSIdZSl1O3laOWYWBwcGBQ4AAAwLDgIAAB9o
cell 36 8549 687eae3141796f11 FlAAJSBsIGtQJ0UaB3cJUxYsOkAPIhAkEVNkI2cNXzZdGTJkRQ8AQhJyTnR6f2YdWmQTQGMwSzgXeHQnJ209BBU0CTEDDTkiNzk6MCAwNTwzOjAgUjA=
cell 37 8690 000ebaf31ec0cbee dV9yZQRpbhBOUStCIgVcMQ1nXmheJnAmDS5jdUc6f14yOBQsaC1cEzsNMg57YT9rb1Uqamx7JH5HcQESDQFRQ3kjKDE5ZTVTKTpMAgsKDhwBEgsNCwYAAAAA
cell 38 8513 a616f2d46e5ebf50 dV9yZWdwWnUXY3ExEX86JyElQQouIDRtQxoJClUXRQJdTyQ6S2ROBgArAwA4LzpBLW9HMQYdTCVsf3YnFX9cSVcBVVsgCC5yQCIicDM6ND02IDQ3MjEyMCBNWA==
cell 39 8767 0da2591d21486f1a dV8HOmBcHwNjKnVsa3BqI3EkYEJ6HyMETU0zPGI4IzQiRQA4cRxTFUVGbnUtLjo4RmknU2EraRIHfWM0PFAKDDw3OFozXGp8Gl9lPDo6ODgwKzA4PTgwIFIw
cell 40 8608 5e4709f57249beb2 dV8RfFMDJnt1Sj8KGTkxTHICNXhsZxxZLEVDfkwQVVdDPTsAPhR1Nk5AeGJ+LkRxP0hdRBZESScWEFlZAW1mRkUpBDEZLBIzGxoFDAsSEQADDw4MAAAfaA==
cell 41 8662 80dc13a9a7d0ef6d dSpYPS9jUnYEdjEgTipMAkMja2dxMhBHREM5LUh2eFI1XUh2UjtTR0xTLCFdDHIcRjVEZVRwUSJ5eT0SJhdAEAkLEkhvHyl4bRxPEg8FAgAQFgAHBgwAAAAA
cell 42 8633 0ff37a15cf9f42c9 dV8HLDBcLBAHeXolXQdeKTI2Qm9tMxhldFJFIFdgTwAyPFF4akkPfHwVCVs9Rk4jA3ETAhYBB2AEckVUMWYsTl09JD8kPwA9aG4iMTU0NDAiNzwzNjAgTVg=
cell 43 8804 3ccb69c96250acc9 dSpYSBN9XBAcW0RXPhQXQAopGw5oakMdaBIgEVszOmpoADBDNFYeYmpPbHxdYRwZBDwkWHkwS2k9VhsGNW1tLH1de2Z/FWZIGE8dBQ0GAQ4ABgsKBAQAAB9o
cell 44 8501 405b441531d54429 dV9yZWdmf18JdmMRLV5iJDV+Ul4PKw5CU1MSEWdaQW8MOgF7d213eRVOJnYYOAsjDmUfXhVsF0QKM0xVIl5qIgEsB0JxbWNBGUI1bi4zOj0mMT0xPDA6MCBNWA==
cell 45 8524 ebd8edfa4a8b1b58 dSotYl1lOhdgPj8/DVVfaUUKTDQjdyM3cl5MPEAvXyZKIQl4Y1t6MjhKahZxH39jeBt2b0MxIWEvTQwuWlJAKQ0UQhsoaWQJT2R6UwwCBAAYARkBDAgEAAAAAA==
cell 46 8503 2a1d2b1e34b819d8 dSpYSHARVH14EUYQKiJxWmwmc3VqDhFQQEdqGihTdH98R2BiS2sYajJPdEwQBBU6DyQOaxFNWgxRBUp9HhFdWAUeCkt4TGthdGFcIT89Nj8qISA+ODU8MCBNWA==
cell 47 8652 3aec45796dff8c87 dV8HOmApIx17fwIOEzkrKAQfIB5IEhE+Uz99bGR6MQ5mZ2cdRiVjajtFQwFOMQ8EVTdtKnR/UjMTGWZWRCAsPX1oDX59czRyOgp+ARgKDwUKEB4IBA4MAAAAAA==
overall bad88dfaa0568a2f8b029e3f3abd2684d3e7a967a5c01d238c6794f9302937ee
