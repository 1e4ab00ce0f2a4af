# Generated file, do not edit: base-layer digest of freeport_azr_eco/6_final.odb, written by
#   DB=build/freeport_azr_eco/6_final.odb DIGEST=eco/clip/base_freeport_azr_eco.digest MODE=write env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/base_digest.tcl
# (make base-digest-write DIGEST_DB=build/freeport_azr_eco/6_final.odb DIGEST_FILE=eco/clip/base_freeport_azr_eco.digest). A record is "name master x y orient"
# (origin in database units, placement status left out); a row line is "row y instances SHA-256" of the
# sorted records whose origin has that y, each ended by a newline. The lookup table cells let a check name a
# few changed cells; overall is the SHA-256 of the lines above it that are not comments. See the script.
format 1
block freeport_azr
dbu 1000
instances 138223
masters 52
master RM_IHPSG13_1P_256x48_c2_bm_bist 2
master RM_IHPSG13_1P_512x32_c2_bm_bist 8
master sg13g2_a21o_1 302
master sg13g2_a21oi_1 3034
master sg13g2_a21oi_2 56
master sg13g2_a221oi_1 364
master sg13g2_a22oi_1 2427
master sg13g2_and2_1 307
master sg13g2_and2_2 1
master sg13g2_and3_1 11
master sg13g2_and3_2 8
master sg13g2_and4_1 6
master sg13g2_antennanp 372
master sg13g2_buf_16 119
master sg13g2_buf_2 5509
master sg13g2_buf_4 390
master sg13g2_buf_8 869
master sg13g2_fill_1 14853
master sg13g2_fill_2 14175
master sg13g2_fill_4 12179
master sg13g2_fill_8 50428
master sg13g2_inv_16 2
master sg13g2_inv_2 3382
master sg13g2_inv_4 29
master sg13g2_inv_8 25
master sg13g2_mux2_2 871
master sg13g2_nand2_1 4875
master sg13g2_nand2_2 63
master sg13g2_nand2b_1 1464
master sg13g2_nand2b_2 3
master sg13g2_nand3_1 733
master sg13g2_nand3b_1 23
master sg13g2_nand4_1 135
master sg13g2_nor2_1 2374
master sg13g2_nor2_2 24
master sg13g2_nor2b_1 403
master sg13g2_nor2b_2 2
master sg13g2_nor3_1 198
master sg13g2_nor3_2 3
master sg13g2_nor4_1 157
master sg13g2_nor4_2 2
master sg13g2_o21ai_1 2114
master sg13g2_or2_1 480
master sg13g2_or3_1 6
master sg13g2_or4_1 17
master sg13g2_sdfrbpq_1 5210
master sg13g2_sdfrbpq_2 7
master sg13g2_slgcp_1 199
master sg13g2_tiehi 5182
master sg13g2_tielo 1087
master sg13g2_xnor2_1 2867
master sg13g2_xor2_1 866
rows 347
row 11340 367 e3799a69f460ef927fa88cfaadc51796f3011a387d669d006ae752b8e34a2a43
row 15120 378 c4eea2f6b61b0528407dde7ab9dbef3b40818f82370571b11f7d706b4f1e583f
row 18900 379 3f23464ab76b804b92fe9b56ebdd7ea6b1852e6d19388eb24b89d51624f2d4e4
row 22680 386 63e1053639cb80438d963684932bd1b500d0dd420bbc94d1644be16e5dec8646
row 26460 362 0cb57097cfeee91e289af19b6cdd8b7ea86be5650ad78e0cb96eff67716c532e
row 30240 431 216218af09c51379a7e59f4647c8327d3efdca058731f9d89c82334c1809e506
row 34020 413 81ad9c66d30eb21e2e91ff5a7da450ab1ff41d18ec73da437006601619eb94d1
row 37800 388 175a669cb023b78242f8154a27f6cab8134df3af2d241f8efecda86eabd97c96
row 41580 373 7f2e4c40d0de5d708c549597a26d252d55001e17784ed5e7fcaba8abfe919f4f
row 45360 406 b66a6a2e3e43cfb329da2be185ab7c33220f4b51a9f9f6e7fc231ed48d522de9
row 49140 399 6286f1ddb38f97ec40f315bbd4fac5416da1ad5cb52947cee915405e590dc113
row 52920 148 f71a1471a8f0b660fd5d4d64fb7d2b1e653784204649420009355cc0312954eb
row 56700 144 46d48bdd0dea6c579868545b346767083e0d3c85c00bff51252efa6c2cf4e8c2
row 60480 144 d3105103d1ec977052857be28c774482bc11251cfcc324fddb72266d7c804efd
row 64260 154 5caa933b328162dbc45c690dcde242595a0d6f5c7d374ca7de7cfeb5fc804511
row 68040 148 99dcf3c986014e8fa6c49fa1034442635808342ae6eca2fad87315adb52b74d4
row 71820 148 1af0f720fb3916b1b6760c93368a415bd2145d5a403fb41f3a778278c7f4927c
row 75600 154 ef8fc307bb3b398de45a10544d546574a7d7f3dbc8bc8aa83c324ad504f5ce44
row 79380 141 3524fc5dfa8cd98324ad501849d6b4cc3ad1809c3a78f84240e5ce263000d518
row 83160 159 19d6f8208ec842610becbe52c4eb05ed36081c76c747f95d9b53f0ad2c36cf8b
row 86940 143 aa36262455b0222f060474055758c511b83faf3de69e06021f226be7afbc9c17
row 90720 141 3ce0d77808fcad4938f18e64e7d6e49afbf73f818debf64b52086b22c2a5cd0d
row 94500 152 f86a8f4c8875cee27afb1a7bf8ea90925ea51eb298bae143227c6f23835e4186
row 98280 141 79ade7f4fb4c0cda1123fa8d3158af76db469253a3fe9835b2f7f333bded1382
row 102060 148 d67c7a21b4a9aea0b6fac25b575eefa7808c54a2050895316ce32c26b66808c0
row 105840 141 a9527e88a9d41d96be86d3536a21a2cc68ef7c99cd7c2b99a26177fceb01762b
row 109620 145 5afa560649886aea09722a20f046074fe451ca4638cfc5439e6a2d7919cc1b8e
row 113400 132 163bae069e1438ae357fc9172a6a6c8a8d2f789d73139da4b855ebb17ca91514
row 117180 132 72214ad0e81b518afcce022da639fb2f52236358186661089c918ad17e602369
row 120960 157 8b5921514ca35660290986c891809810c560fba7a064fae0369a6dd4499b148e
row 124740 137 cd9e77bf8dd1c69980df7dcb3dfcfc63449ea18a89bc6f41b0f2d2d80cad415b
row 128520 144 ab10784b7b8ce6867daf63d6dfdd57a6de3d187fb92fbbadae55924f0dd2218c
row 132300 146 82e9b8bb9d298839461610614e29c4bdd5c47f047ddffc34f4187286258bdbf1
row 136080 145 ea20046c2e5731b66a7770c4de7ac71e277d193fa527fa654c7727b0c7e41834
row 139860 150 3cc21f041a5eea235fc6c7f89034a5108853a97b09c5e8cf976463de6aa3ee23
row 143640 313 e214511e9ebeb49fecc5ef8f8486078a7d88e7aeb3f04d2d3c3637bab9567fd9
row 147420 316 80092547943575a665cffaf3b0ccb8a922428d8a218ba48b77a02bb576362b2d
row 151200 312 520f74e0a769f346a877f6cfbb6979e8601c0c5a1810a23dd111d9db447d5ba3
row 154980 304 709b9532aaa43d8df3f234eb5b29168ee82b75fdef1bb563de69326274d2054d
row 158760 280 55beae75b0f9b9a3d24a7176b632734d4c405abd250940a3ac18d4e25afa73d9
row 162540 332 a51717fe1ee24335c85944b6d8bc89e6a83d010f67e213110538a68663a7eab7
row 166320 289 45e19ba2318b515ada1e689703cd889afa5d8820fa02037dfd69c832be4cbc37
row 170100 323 5893911d74e996ca630e5f247588bb749429bff7a69afc2513b68809db34f62c
row 173880 345 51dbb785db39361ea6f383ee2ed628a2711a23ba555202bf71d2a8de0117e5cc
row 177660 285 f61ef5f69df2835ae5cdc5f3df08cf1db594c2611488df9c918dea4e1b0b0246
row 181440 344 aefcdf1b5265c7f8ed2e2cd650a7f263dbf93a24b116a467608aa74fb0992170
row 185220 341 3924482d54b0834bff43b9a6d398ec2740797cd0aec5fb9064fec6d15006ad73
row 189000 345 fd9193f986f63417c9e7d7768829f2f134316ece86a7c4f0c5c0fd431768a37e
row 192780 344 69fa7f2a12d4ad5c1a5698122ad70d6848bc8d5385033e4fc515e55e1a5e84b5
row 196560 375 f559d4ce4b0ec7b2648b924bd576caf909c6c9f99c42a864e63eb98f376e348c
row 200340 391 c2a453d9c2d22c34b570e2b0087b34d56f6b1c4556711f67963328b517b0e147
row 204120 347 f30a7c7e7a49e42050de41e9a53eb7363140c4f28e0b3021aeb58f4ad31bed53
row 207900 367 67bbd77e92cd71b8317570d65a7bfe5d42c6be7834df2dce65aca72376b849ea
row 211680 353 1c0ae20f929ba0d24066e7338d22ef15a6f54dbefc09b92ad844c72cde9cad6d
row 215460 381 509df4190e5363d184a869251fde4c9a611909b7f7cf83a6104f56d24a8aeb3d
row 219240 348 ab9989685c7852feae58ee1e73e1cb89f41aaeae6465afb0258a453bbcb0d122
row 223020 367 af508e98bff676cc0025871d82467202b22f782d3b9ac92f8dedc5531cb2296c
row 226800 376 f67b3ebb8cea38759b25f2f756e50fbbc045aea4ae6373644b9dc7bbe969f495
row 230580 356 01d61940b48db3bdeb6bf12b9eef5c12baee600f3410dcf705329fbbd1703b4c
row 234360 365 6669db445393c59201d2ef6d96d12883cb915f8cf3ebc0ca34d8ce4b156c4986
row 238140 361 883188cff1e165f70dfb8d27d12e826337df76edadb33170ce41012d1450bcac
row 241920 383 f3135e6a0ad5baf6627b8e50466d6fbce5ae66459226421dff4121e963d1c58a
row 245700 354 d1ce8cc173b5e9e4d50df3944aed11839422b48695a621bca07fc1bfd9d55dbe
row 249480 402 692951cdddb0dcf521bf2c5c5708c80bb541bf3135026cc55559224a551917b4
row 253260 382 4beb23d986c4afc22e209e7fe2deca2277358859860b8eb8c44e02d826fe9f96
row 257040 374 4140ecb1c395afe2254b213b0ce2cd8f7378bd79db29f895222b7ca38dc295f1
row 260820 376 8721ddf4dcf15794eca2f9c4e6f07da4143ca008fc0021c0b48f23bbd72a954f
row 264600 389 187238f9064bdb9aaa17b2c012c986cf052ec69d8d70426dd289f707956eb899
row 268380 657 5267f8109576b32268f114fbebc36bd980db425f087a1b0bf52a31fc7faaec10
row 272160 651 1e4b4578c8e686470956ba325795d417c73569d1a65ac93d165008373410cd8d
row 275940 706 c8ffb0151695103cde7411b9e45e397a607b0875bf2375037465c565724c7e1c
row 279720 594 acb6d294ab1960f169d10656a8718594b45b37a260e53ae1aef11234dc0b0c36
row 283500 564 b78bab7bb51ee2e6d44329e28492de1917c8816dff6b66d69715301cb48db1de
row 287280 678 2e72c666fdee73b4c43f65fffb8351a4d2450d3dd1a895293f0d20992015f92c
row 291060 588 dea554f8661b25f5c73503ae180ff47613b71b2bad9724d00a0fed8f2b9998d8
row 294840 680 a32be36a4b91da20d705f9d6dce8a49282c81f3e97879e9d51e9e6b7d2af43e8
row 298620 657 91b7ee07e171db8cf49eb6ca1048550188dc16ca393c7446750af8bc6976fd22
row 302400 637 cca29d2684a7e49c368c45498a73f0254036e93f44d5c938d25cf263367460cb
row 306180 619 9ee795d13d648a74ab6a96155c9fc98c17e8ee132aef563da6a1823a97094748
row 309960 679 58ac2c1b69f65a5696fd03a6884e5c79eb2d4999cdf3755c049a78aca68de1e3
row 313740 809 0f90812a3839f3885e943d08730ba1dfdd28b0914aaa2b32b016a061d20655ac
row 317520 640 18597bec07d253d4033e24cba499dbabe36dcb5eeee5ddab066d3ba11644174c
row 321300 595 cdeceb81ddd9229acca29a8eecf554256f5a064efc819a35e4839278ec3395ac
row 325080 395 b25cba93d42699e837462c808120053a407f0bd7bcc63a46b30229945e1a076f
row 328860 394 04e1cb53a655645826f6ec84865139b988b9e4f3b4d10df7446ff00cbd730a55
row 332640 378 8fe0384697d33a57acd3ce16d177c1ca6db5573e654286e54d04c308e2d81495
row 336420 374 76dfafad258736804c466a356355551e6fe2ae40f8bbeaa83b42686ef6a7c4e7
row 340200 384 ce02da8a189b3be4955a26051055f13c220a32c559910db65d6fb885b0b5cfcb
row 343980 388 e19b6d1efd5b8d397cee57c2ac389cad8fc7c0ed5a9d28cb40618ca7c41a26f0
row 347760 393 ae50727de6b5e82f6df3000143ffd49876f8fdc5eecd2b7e0320c06600fe1e1b
row 351540 389 8977e4a1dcce0585b2546a616e8c20bdf148c45ddce87c509326ed953dd319c3
row 355320 356 a865ed4aa652d2b120f01af77d9184594a564dacd90a5ec611e86e236e3ed619
row 359100 373 fa85b078161ebf3652895e111e88f342c85a924bf615ce2aa784bbfa3156588c
row 362880 365 57606f320d4cccee727646bef6ba0648e70760e553e4c7d0a791d32615ba5d35
row 366660 368 28267c7f2eadba99c8b755d757f87e5ae1d734a6d85ce3cbc4bbfdf8f64f2509
row 370440 392 69ac48965c6ec34d0d42c07696e50cd5faeb06fc16606691c1673611174bd4be
row 374220 391 e7e3fc13570e708b6a9e6e629d5d2bf2517de89b7607d9198df17467b761404c
row 378000 385 6f3554a1bf5c2683b7917a68c6e75d253aad3eefed347bd8d80950bcdc3d627d
row 381780 390 d3eeadd6f7677d3d6babceb2bd951dc394bc6e41252bde1e7268554ee736b5cf
row 385560 378 2e33f2ad7f2a19c443f44f1d894f33bd06e38dd8572f68ac8c8a4cc5945e15a9
row 389340 385 a7216b53bc5876f8065f66bd919305b28e85351fb402e902def0c0a55db79abb
row 393120 401 a9094907a985f872835a251814dd9b81d7de806d206f23c72785c4cbf7cb7408
row 396900 374 f99fd5cc6091cadd1db92b7c03a31bfa466b644a4383f67867609c695ff8e182
row 400680 365 1201e69972cd981806554b11b63a325963f818db359f2338e10e3ad463714896
row 404460 375 6ddb4c72d5af8526e03654ed53d53f607af531bc0d5236931974d72d9a533f3d
row 408240 380 854a4a3be92f5946c7ff706809960a9657e963daffd798897470c1fab9695cf4
row 412020 385 2cd8cb1e20df6435b06765b360beb21f7cd14d53391b53da6d2ec527c97e4ac4
row 415800 394 f4d36a0ed469feafba59ac1ee1b3839b3eef9143eb6b42a33f0b1d8e2fdf26d8
row 419580 387 71ab9a0109f4fc61053153f1241fe91fbfa53e2848794f0c1ca57edfa35ea78b
row 423360 389 753e03e49cb3f8e2c1ef3f79a8a4c22a473ccae265c0b06bfba6acdd0ad541d1
row 427140 355 98acf5c001ee9e8b9c7baacb330d8ae6df4257a78332ddd19bf6ff877d944826
row 430920 364 ad2728a88a7188af274aa155ce8ce70c627985a6fad6f3711491a7d31cce6d11
row 434700 365 460fe145479765cbecf03a575a682a7f17d8a79c2dcb0e5dd23b80c75927771a
row 438480 371 095f237c20ed26bbc83d81c0d8c27f1c4195ecc5de016eaa90e7c4d633f854d0
row 442260 393 df365096f30704b166da7b6b82bdf8f472f37b9ea4efc629fc5d454cd0a9f1d1
row 446040 347 a22bdfa7d51d55de01c3794bcd7fcb5a00b71c8828d57c7b1f9c4bb0711097cb
row 449820 442 9955dc14346a1a2b8a0df8abf91f72be5c6a7a9caed5af8c28bfe206f19cb6ab
row 453600 363 0359a47b3599c7c8f02cdb4e7c99698e0b50bf1183ba3d30164b0b8c822fdd79
row 457380 400 2310874a0e734e49da1f9defa025bbb1d1293b444bc8c115e743565c42596b9d
row 461160 355 a8ace3a4f8502e8130bbff46b41a48e045449d54890093a20c022a3d6333b9f3
row 464940 375 34089a5fb8d36053b04d1fac35a540dd002e594130bb8b22f058fd7b4161568f
row 468720 382 e1555376ac17ed984d9e8efd458735a3e924e34a1fbc2e71f69cf0eedb7df8c2
row 472500 354 1a33e9b3d59a3f66f919445247dcd03c5fe9cf12071b041188bb2f3178b15d98
row 476280 382 5a4858ab670a8245b94237b11394873377c2bb4f2ed15fa901dd206e1974f4bf
row 480060 359 3d58d20c6964c174c8f290caec048cd00bbf52c2f4a57527d0f32c74bffe47b9
row 483840 355 e525d949e4250a4b8da939125ae52f6a8cb7a8ae0402b9d5e468e9a6ed9ebddf
row 487620 383 623036574fdb4db4c7c3b14b215cf4533144907bfbd0b4ed2b9746c8fc445e29
row 491400 376 bb622078723efcacf62bafabafd3475b639e5ada308d3298acecf2779dd91633
row 495180 367 4a767bf937f6fe4fe2021be4e2e44419534e0e18456306029a33af4b37bf6ed9
row 498960 350 f627900a07475486aaa49ddde84a09ef49d6690822f746cdb077f1cd4f257f31
row 502740 372 d9d8c4d6d0c87f538feafba841fbf3e4fa9cfd4bae2bd47231969c24baf97a37
row 506520 352 e2050240f77725fe5be189b275b6c9b0fab39678b15e9651da955256da909758
row 510300 361 091996b2a7ad887fec53850ea15fdd0ecbd7b79a581d08957b40658c84a83627
row 514080 363 7cd3da1f0e814b4c3f5d7db1516f6459fae724be68a9b912433c8ba727173214
row 517860 384 cafffae013c2a13dd51fa239f289f89bef7b4365a9eef7d7e110fc3b09fbf7e9
row 521640 359 7bbf0f2eba5d534d8291d3d5be455ab23508640a910d2d619b793af074c511c8
row 525420 343 1e5c988203afcd90f9566f776d818d1df8a305a870698185ffaa4900f14e7fb9
row 529200 370 4e10f7dca52cf977c54a73b7a300e980c32ab5bd1132bc89f2aca12c5ea70169
row 532980 377 56e4a8e5049ad404a5a4d84d16ca0a08cf45cf0188386c6426b87972d73b529e
row 536760 362 81c8715494972a14ac908c11fe083392a09cc8a87454d03d3e343c8f95c75f76
row 540540 403 8834f08665729a5cf00a4d7c43ac2cbd482bff9dc108ada49f373978ec62faa2
row 544320 387 9f55b6e3c6902d66ed3098fcca6d110a71dafd551717787fa5dbb2d78b02a811
row 548100 369 8002357390660d1b62ba6194b47aef5921c76bd398e3e1920cb939361eaafa27
row 551880 382 af2dd2874462851e0d6933f3b7277b1c5b5552fbb75a4e436dad7c86916f4097
row 555660 384 3a0f5d964a3b5d2f2677c7cd63f41fb24efc8aa827577353d24ad8d8dbf1fc75
row 559440 384 a19db80bf2e5eaf38379e216fac58963d5d949c3d46e6220fa3add18051558bf
row 563220 433 c700dd7f6d3b1f4ec376e1cc1a3d09aa55db1203705b06ea8119464ee4133f53
row 567000 395 882d3b9b66391c054e82c225545b553fea6b07c2079fb75a08651059af81cbba
row 570780 386 d4de150fbb6f61fbe0aa2d14ea265fd402a0baf0be6b5740f5d0f5ea592f3ab8
row 574560 378 7fdb92610d8f3fe4db1a4b50a1e74a99c2d1db9ce918561d6502f9b5841d51eb
row 578340 411 e8fc8a9a495939705a7f78c4cc979cd1d7de385d5f76cae7b140b8fee8f73865
row 582120 388 f5009bb4e947e5b0780cfcb13c1f2395a817984ce1cf18be7adef30e0ea24edf
row 585900 349 127789a32b685b61ee400e88decf8eee9d4e2f3cb91469349ff68114970617d2
row 589680 434 cc96087f55657f1c9f67abc4f74cd45e2c065ccf09432648f3603c8a5d5c597f
row 593460 395 06f2fcc2669f34362d4513b0deb369bdd5739c422dcc277d91b7ab105925ba68
row 597240 440 479261ca8eb38cdb3011492ae89c632f08b697610f5052b42da66fcdbb2a2bdb
row 601020 403 a4da902c157d9301a8ac722e66b3ad0b8d157d4b45062ba83ea12f8912b9555e
row 604800 389 f0641199240a4e4982d164ac856cd41ba0af141b673b14b9e751a90623b77678
row 608580 389 c3c9dfc06764f60d522166a41e3571be36a1d3d328974d3b411f27f26bb18ead
row 612360 375 31210c42bd4c44649e247c51b05c5887d4dc5a62414a14f2129be5a487946e27
row 616140 392 66b9f41945879b20f876fb62b6cd2ad5c8f5787536a95009e66206d1fce5222b
row 619920 361 3f5c6e3efb041b0c6e2e808d9b30c01b08f15fb347deeb83059a46aaedb9f741
row 623700 355 1ad2976c8a769dfa7d043fc65d7dd536d78de53439cc49f05ef4409815546140
row 627480 346 d2d69c4177af795786aa224a2324d63f7eda118b78e01678dc5e84fa6f0440d4
row 631260 381 ff96647cc560459dd38a7a2f7f24a95da054a9de924278b11e4d919da874c895
row 635040 367 64bac6c55468c0ead9e4a7bed0f49c33b35b76009c5974f4858585185ce3f0f7
row 638820 352 edc91dfa7d3e1c6370e8c4cb63187e77299d26e746da0a3ef409e57d2e16e90e
row 642600 330 89398e5ffd44415429263f810d730f1a41ced738f76654f43695a40fd6f0122d
row 646380 320 946ac4c26b6f7fbf5eb62996012db088e15c62ddc473357155b0e14a6360d196
row 650160 326 11f9ecf06aaee6eb95e3a48c91a4d88eb4a65f022303e034fee1b75877f0794f
row 653940 324 b4c4ef53e52cff2845c1ab1a1e8c88ad7a6ed73a64f0758419c8437f97af228d
row 657720 340 46629c0c59374c8412d6bccbbe1737a89fb858eac4b1190a76b25dafd1279d1c
row 661500 352 d8f066cacd00ad3d70d7f158b4cd0d65795590cb461c97dd7dba9f972aa7e75f
row 665280 366 c88bdec8b5f8d058809c5c8f42113738af01b50e87d6865923182f3d4c373f15
row 669060 350 2e9b727cb724bc8c7f9dbdce4ebefec37d7fe6b5f39321b035eb3fcca71c3aa8
row 672840 382 b256906da1df225199a3da60e99e8e978239665181e070cb24c7fe52b687a30a
row 676620 373 ba5d415eab991f9f25c2e935b1b420de182999825b116ebd26cd2407f7ea93ea
row 680400 396 f0e598cf58ac5206a98af20214120be3a4247b02ca601170077c8eebd6d2b826
row 684180 356 018cc608a5cd059183a0a96264477fa04092b287fe2c42cc03297577ad392721
row 687960 354 18b5cf6a81df9921bea770d66dbec5eb050ebe5f89a567d5fff7453157967598
row 691740 382 d28f5f85a814a3e632236ad5737ff92dc86aac5cd213e489178363908aa11492
row 695520 388 76c23f5be7d620ef23eb3b6fd1e23a5070a2f088f249fde0369e37c65dd77769
row 699300 365 56575b48f1c6d697cbd655e2106a2082a3021aecff239a7bd7939a036d29a63c
row 703080 405 a762a32bbce038c502267e80eecff933008c2ac832b4f3a5dbe1266106e6688f
row 706860 388 ba6baa9f93467b121dbecbd271c0040ba1c6957b6084617cc6101eb1be1d4ec1
row 710640 346 278075465c2bfc2e8e568266f7f712c974313059e839d4c1a3f44e2b33237878
row 714420 397 83e7bbed1ed4bbbdd250735748df9ec557ca6cfc02319f17e2ba17fda340dd50
row 718200 377 d05b00070eddbf32856e26733fd9fa5f711902052b8ab43eb2772bf65e5a44a1
row 721980 375 740006deba91bc34cad4cac3898bf85c408a2b105509e235a9c0164d37c34661
row 725760 373 b3cde72d6b3a33574ee7d5b2f3be0a51c897614d3abc3ca2a91e8f17dd8d7f09
row 729540 382 9d49663026b1cd1c3833f7b98603ba877ecc5407b06bc0e0db3c5866806fcecb
row 733320 357 de1648497f2173ecace679eb3b952257718ff70d1f62f801b4cfa09213aebcda
row 737100 350 4a81d8199fe9efb65036cb9a036db49b1dc890aab7c97a4c00dacf4a6f78c9d6
row 740880 325 35f41e69fc3e3b311ee229db906ae4eb816a9a9361af49b120aaeec5fc7f6cff
row 744660 376 a74c67b13e074b9a2a901518984c73229cae96bfab9b6e3b453c376b093c177f
row 748440 365 c1a8721f0909cbee485de02124543198b5e45150584bcd4f81b8548e6a949071
row 752220 535 81dfa7cf2cfe74036062a784cd148f0ddd84995595d5b7c9940ba8565ac529af
row 756000 606 101663d5264536b03c7b8dae066ac522f8f99ce36630321389b9eccb17ae333d
row 759780 731 5a1878dc7f7fd5bc5b53bb21e833308bbbf8a09ae6ee089b994025641ba936e1
row 763560 672 9e44af86ff10fb3210e531d9c71e42aa8ce6cd8b1e890a5f6838c33c6401c6c8
row 767340 594 b2e52a304f39331464f35e1982aa0cdb69aa6d3fb3322891937577ee1fef0fac
row 771120 621 ef3b02e3efc29511a6b69f5be48ced832e926a1abc7bdfb20df9d4617ea94920
row 774900 569 fd2ad7a6bbfa777cf13b8abd7360d7a2ab719bf884954226ad12e0faa63f6c74
row 778680 598 00a0f038fefad2e0f3870e8cdadecb61ba09742633e1f42e1fbb28952fb2b707
row 782460 614 404a02e8e6f947bd0163be68b095e01112f7755edf09e04925e11bc671c51d55
row 786240 631 e71b67286c68a62fa782f7f191df1f4288170dcafe21a66cbcc55f34a14954c6
row 790020 539 bda5cd0f0c9bd336fb90c6ba3084091a74e8f84a70d19d1537df451c3909b8f5
row 793800 555 a074a33399a447d177c6caad622bdeb8241c6d473d2cfc44eabd7b62e95a384e
row 797580 652 deaed7f9051d4a5580568dbc70dd9f47811839d41651b9fc3e0b476c1290a5ef
row 801360 609 d558788edbe0dd885811c418efcab17d55cf4f6d5480357ec359236e81a35aef
row 805140 664 0574f512e7ab782b544f3d39c964fc126e762265d58a2bcecde8be58114b9453
row 808920 343 fd0ac1843c5db774840738f11c277c9c0e7dc2ac24eb72d371540811bc570654
row 812700 343 0b2983ec6138fb2c52a69e65a833c2b210771b6d120774170287e3180b2ace5b
row 816480 345 470e460f81aae7eec7de884d3add6b51483a68c31c930b0b6c5906e16d78dcdb
row 820260 388 f7aae806b16f0d37de0d6ac2072ba6f0d09e8479d4b50dc8375ec1f8576d8559
row 824040 342 29f3d73dd8dfbafc0ae3a66ff88096265f939f88baf25165cfb8125c783872fe
row 827820 349 b1f755417fb1f1305874cd3dc9337340e9021ec715fa10466ce0d5272c2cf859
row 831600 372 a62d477f1757336e332ad9883f69f96e8ffa18449202ff1dd2f0d63e1d91a743
row 835380 378 7764739c921c45d4477bcf5acc548f520b9d7a6c463a9c518ce1315ce267d9f5
row 839160 361 6c288576858d18763a8b1082281fed6316e6349ea5eefef9b6b38ecd878058a0
row 842940 374 ec6cad8dc57bf0440c12bd656da71597c2a824ddce8f91385c17f81be46ad527
row 846720 370 fb310add6ecd8f8055b4b89e62961bacc5bf1ca6a2c4b23eff35c903dd954c2d
row 850500 379 2214896150053ab182dd60cf22cdd499aba17e0f3e4dd0132c97da1ca32a4dba
row 854280 368 e55db825cd47d40952c230bf2016e8ac096a9ffb3e26f05cff24c99d639428c8
row 858060 376 5095fb99e83ad06d4703505d87bad64719ce291ae7a34ad32336006f8673a69b
row 861840 367 7d2c815cdb113660762ad871967978695d91f0ea77630a3838e30d1bb9430ec3
row 865620 366 49fad49f7d926dd828e8ebfbd2c2e81f2ebf82e9e86ab61321d0aa8d50e1ed7c
row 869400 363 b8113364f547fe520a70f15b13a49dd59fef6c984fb22c42fb00721bd13f9a66
row 873180 374 c2eb49cd112a6aeb01186aaf308a96c4a26d633f325fce67f2ff9e91cb797cb2
row 876960 384 faccf441fb1c6e9437708a50e504f273165ca5043969d934a75b260bddbf4adb
row 880740 352 77da2b151bb067df39f1a7c1048d09a9e70e8b378123e4c952632be6d094ece2
row 884520 374 a21a6555845e5dbb7dca5b54fc8c8f6d3fffec8d145d7aa9d6fee6954ee97829
row 888300 369 bec0a57648ea6376f54d905e11f713080b863e93e67117090a4c4f13dc573e65
row 892080 376 c5ec9c77d033c375712f533b9b83ed62a0d9ffa939d150ffbd69df5ac0380fb3
row 895860 359 ae080d3f784d61c063ea264b4e6be679f30c6ff8d90b33f1b01a52ae5db0969c
row 899640 345 1331f6139736221a937ac51907b40ee0220334d716af7e2aec9fc9e18c329f4e
row 903420 297 2c8b413ad3445e4954c5b74624e0741d62e93437f0692145c063623c59822f4d
row 907200 317 2891647b25ba3bf56d526ad7f99f1e5a135572a4978ac9ad2ecdfa73358ba6c6
row 910980 291 cda80980777aa9a41e91b04deae29d5ee546f92b31e35cdfc8d2703381662391
row 914760 366 ba0a394f6149ad42eb3a8f89b9d400f67461faea4d0d84e5df2db993aadf1fa6
row 918540 309 4f3f05aa3afe281d25778df9bd523a713c08d6fb0aff260655a93466d666226c
row 922320 321 8587a58c814e6ccc88138a258f4af601769439cb9d6457601573673e80660d35
row 926100 317 7a2d51104b53aa6f3291e978b157bb85e2c6e718dbcf781f5eb6728390659071
row 929880 273 7b3e2b1a83bafefe68dd5d8b3cd5964d1436d1a2b0b264034c8e4f6fdc6d7182
row 933660 293 19ef381e3f57329c0d91e3484ef02bb1e527991ab1aade75ec668cb4bf25545e
row 937440 283 b91233d7a2b32bce115fad5b1e1f474230d945ffbd8453880033ebe31c3b8970
row 941220 315 7097e5fbc82749d648fa09f27bf85ed46af74b37ace8078afc86931cb2b8dbfe
row 945000 283 025933aa036463668757d9da27b1c731187da4a8348cded3135b4c66c7769414
row 948780 297 0944695e06d6806e790bf4a2580d171a066100698d55950f2f84ce318df80506
row 952560 296 5227e7212e2abc4f8788db3933a28891e02df6770700c9d79cba7742d0d933c2
row 956340 282 83851346115959787305acc35e17077b1cd57f6a74c97a489d39fe1b2bc23ae7
row 960120 288 f027e767209ca2c0f37381714dad9a83fe839258732649f9ea74bd57c2682aba
row 963900 299 492ba94a0f5c0add7f0c0b7e153025eff5a945dce062d909a41235b8d729f672
row 967680 305 9d9ee6cacd3bc08257635bbd5592078fe3265afaed650f44af38e3c9d4160804
row 971460 278 b1c10f22ae5e65bb9873545e69a41cb5f1f18e6b7d5c43a6baec76dbb4bb2522
row 975240 342 bdca9dac2fd579aa1b8e4687b2fd9ac9615112aa5fd53254ef6ea57a88e327ef
row 979020 319 34c55212e78c48efde5be4e742a8b33cde444f499cac65153bce63ac4f68a722
row 982800 304 5c3f207cb708af907d16927c3c6fc5df28a59991a72c8b8a1380f71c3cf014cb
row 986580 318 fd8e469116e8c9bfd8e45e3beff386f87f949fc6cff34fe7b94b38b1dd952bc1
row 990360 281 5bfabd22add29c84dfc1be89eecc978c6b67aac845fb5f90fe9c02ce7ea3b01d
row 994140 307 93d4f0c6b9ff7d51d53d11cada2987f7a3303db58e256ad17fe257db612d530f
row 997920 307 48dcebd01805dafd5f4b686ea8e40cfa09941a4fd2bbc06590970744e72a9f5e
row 1001700 310 8f8aa7e6e9d86cd4c9845bb7cc5df3bd7cb267b13fb832d47fff867d31d35e61
row 1005480 290 8fb23e3f1d651e81a7730e7ab37783411a28120ce3140fa3710052bdbfc222f7
row 1009260 361 54bbec3f5eea5f4dc26e130a04422af12da6e3046c4555ef7dec55ea3ccd1a2a
row 1013040 273 e9f08b5bd8f1909ae804ebc8cba27a25e40c3f97f2dbf0f8a39e2f372b0fa78b
row 1016820 268 6b3e085b10a1ac1726af574c3a8a95167bdadb80f5f29c051e0814253d8085c6
row 1020600 324 d81f94092a49fa19c5257220efffbb534f2708c33bbb61cf0bc72968c646697e
row 1024380 566 ce400929377be80d21740e88950808b4d6e81d0a3d2943bbf79c870606a4a066
row 1028160 529 376cc8a51107cbfb4fe9fcb51493854ccdd372a1e93bdb3ac631a72097383af2
row 1031940 528 174a1baebb7633af62cd6f91680e43b3dc0b91c4b5d0bb1661766334cb5427e8
row 1035720 589 abf94f7cb23bd94a6429ba88866778227c7f93f6982f540a14609f1bb7da2b45
row 1039500 559 689c947b67f32c063038b13faa8753e4577e1fb24e31eb4020eda0f93d343456
row 1043280 598 3e4fbcb247465b815192963791c4cf5e942ca1a56a0cdd10e5e09e91e3399ef2
row 1047060 597 90c3ee9273425e1f6c588be6fc559b1a794cfeb68b99897839b607bc733ec085
row 1050840 574 91bfd861857f0f159c7fedfb36024c62d23e455eede973d0fc25ae8120915f44
row 1054620 578 772f1830a0b659eccc7bb76a1fa63889349bc7aa299faed0e2073b2a16470087
row 1058400 569 ef93bb4da8119e1fe27239a6f0294c9579f882348c92eab64c2c898df66f95aa
row 1062180 622 2f9b12a4bdb8e632decc123de79bcb161072440b98b61670d0f78e3c8f540ff2
row 1065960 564 2198564e2f8bbc70693d836ad2ad0a6b5ed56df74bf8f16a24290d2dd36650c7
row 1069740 577 79f2e139d305cd79047661916a0d7e7b6e45dbfddc6380bdbaf010cc2a32bb5e
row 1073520 594 672de84ec650992b14ccd81aa21f936a2a9ca290e50b423b3a6c41cb9afad040
row 1077300 599 094d4d46f1f0cd60f71cfcce372fe8b3dcf84e55e4c19fe36f34ee45963d256e
row 1081080 579 1edd9329c5ee6746f26690b5a05b4c5157555da2f3daa6a9548b9592edf68d97
row 1084860 615 b98bfed34cbec2f570f875b459617e5f02a438e28e5312d974e4559f696449d0
row 1088640 664 af9f299a8b955fdf0ee201f127def3992beffb6fd572ae30bf3cb1a1b6dca727
row 1092420 634 bb96a0da8ad60fb3eaa496517d86f617f7ae25999a78f7a634a18e5f68ebdb93
row 1096200 588 b53b536439a1626298c793df52b4ad61e5897cfbbbbe5ce6d3d200c2a20c76d0
row 1099980 637 536afa7ed40cd8157880f09faea4a7f6d742751c65dda619967e1f5a5696a9b6
row 1103760 579 ad7d4ff0d02253606474657df12616023b26567be6e55b176e1d1edaabb8719e
row 1107540 578 a00a719f800e27310e59c77b7193ad672e7286f480918715f12b13c2c630a38c
row 1111320 571 d1af1f7a73341f85627aa4967fadb3af8bbdefd604cbaeeb6469a2e837906fbb
row 1115100 607 18011b73f897d72d483e9b8184919e656766d9a52078f187766072087bd9e95d
row 1118880 552 4dca83f5cf07273bc4e93083adaa07aa6e57acc0f74ff7136a121f13934d30d7
row 1122660 630 b370ad413a3ab850de09906b08a23931c1d8ac991755d752e950de9cf9b214e7
row 1126440 574 a3fc5a28dab9478cb3462fbf7f63403509c5b5a1473ce2c551c138aec6d1d8b7
row 1130220 554 69be481942220860db3e015dd274e63003b00b00814d3f6fa193542fba2b61c2
row 1134000 624 ba3a79484bed1473bc567ef8eaf8f6c52ee90e6d802896b7b2709614f9fd6ff4
row 1137780 630 0c2b04c91489580b79f88d0e04945cf7128b698a5c6730f41311d95834f0c02a
row 1141560 659 35cac732dd99adb0233a3c7dd736070342c88ce1ed04ade518aa4435a6bcbaf1
row 1145340 587 356fe21bb4ec4753f6dc760432c4f5c8ef835a1c96de65dc347378c0a772a2a4
row 1149120 577 57595b84b1d80b25d5e6d27aec9b6f44a11bfd6d08353dbaeb3e805e42b80a88
row 1152900 577 e2f3ece9a9bebf9fcb642c1efe51f76b9ab3d08a36c7ea6f90f4075a5b69786c
row 1156680 577 bbc6c4c7af27f62616fc24bcaa92df10ba330181c421a3fa126905e5d457d56c
row 1160460 513 025767421fb9aed182f3ddeeb9dccade06aa6d66e0ce8fd06d5501e2155c7250
row 1164240 595 e38ba1f8f0a5aa16b674f5931bd9d6c983159e15fb6ee7d0e148de16caa82aca
row 1168020 562 923abf581bfd50d92b9674f244c061aa8fa91429b4dd9290760a315a8322c03c
row 1171800 558 fe434204eb1d032fde836435b34549f3642612030ccc6a2f811706bd039e22b5
row 1175580 538 ef570934c049fb9e087f42baa76e1e2dded387d728ce0993c2a8df87dfa749c5
row 1179360 558 872d4831a390dcf69f3117d766c844eb70fc6c900efddbed7935d4235fc44e0f
row 1183140 572 0ba32b1982583ab5d5df6c86d03e46a62a7846e54b21bde6fb36ff4419f8a929
row 1186920 383 2d8bed3e4e239ef2f4a83fb1c909e992a334f260b49684d6a253afc1f42f2161
row 1190700 374 243938a8281cd03e3f31a367664da9f343412e9bfca3e2a3a23c27ae8868da57
row 1194480 413 2a8b694b9f01b3913f8cbb95457ebf73fd9232776451591da27d82b2c6020881
row 1198260 405 e8e24ff88199f7ff5708ce6919a0966ada073d5e4035833321d5456ccc247521
row 1200440 1 74192ae2a9a6b33180eb58fd1474b37c6a920a38f16b2a3fce07e2e348fb013d
row 1202040 406 bdbded2a3ad6a24055f47bdfb22c9d71641a3bdea9f113d5c2c58cd0b2dedf72
row 1205820 430 e74fc43ee91a0527549b65e1f6b27ee588f7acf7dcd001f770dbc3ea731f59a3
row 1209600 374 6975afaccd376e16f178ca1ba3adc473ce2318c5b53e697007fdb1e5e63d0af6
row 1213380 422 93e6bb5ad8ff765622129cb21ff7c8e8bedd7920c1a785d3b1be39411bc81eba
row 1217160 370 73c966c0261e5692081fc2a4fef61c0f68f5f3f53870d4a9e416212664df1456
row 1220940 398 2fcfc6960e82c94672255c81242b3bdf06760f88259518e86dfab15ede9615af
row 1224720 396 1e5419120206a700fb2a383d4756ecac6d97a6f0cc631f05e144ccaadbe26b32
row 1228500 390 df73bc4c8cf5ca752d11cfde502f9abb177be24da65150fcca2494d2e7828c20
row 1232280 416 800babe9bcaefb1f1d4809e1d2450aa79ea95a0ad94a1eff619ef9113bb3165e
row 1236060 392 90475438551b84c338c327ae68983724eae8a6bc8cb8e19c2e05f99be29a0aa5
row 1239840 376 93a8e61f326240bd2a6d441a226f6dd4c05612b3960334eaadde25e8c0d957e7
row 1243620 407 b7b4ae6769d7528574a5274ad5ca056ff4870b801ec1bcdb030a56ae47738528
row 1247400 392 318119685b5b25007615ec77dc5b0bc7109f915ea061a9b1425af165bb52ff79
row 1251180 395 dcd9cc7d674b37416d766ff9de9d876d06e0d258e755827e9f34405dc68f6ee7
row 1254960 406 c8b237506c0cd2f00cfa5e85a43a0174618311e679aa97dc806456e24268f5f1
row 1258740 398 29d5600cf58e970e84358dbb469a62f333277aa9d6eea24e3ec2effa4516f31d
row 1262520 434 bff6d51004885508b56ba23fb61051a009b8e577c825c46b305543eff069e2cc
row 1266300 404 c4a9e417864d044e8c187b2363af577bf7e6b1757d1efdae1f205bd478cc4a93
row 1270080 383 1a4e4c3d49d00b3cf2943a0421f7c7484ba1ab76e77e4e00495e8682d2abd425
row 1273860 390 dc788a0c957e35595aba0a4bb30ad3850e16b70cfac0c8651e34f4d5823d8027
row 1277640 374 da36684758b2cb3e0068d1b355e0375fd7e7cc21b819cede45b8f77c9f2a8db4
row 1281420 370 559c590ed61e2778910f597799561cfce07e1b61af642193cf88c4774b0f35f2
row 1285200 365 ae8fb241776f5d8243329a407bf1776b7b0e97d79330192f61d27443f5840a9d
row 1288980 364 6470c4a56624776efce1d872eb99f7554ed1814684176826d566355bb0a4ca38
row 1292760 444 0231288050281d219ffd7ac46ac019ac960d19ee7baeb85bc5d3f81aa3cad838
row 1296540 367 94bc249067e81b4666505e1d0cdd88c04a04f187e2d781cd20120caa3270f7e7
row 1300320 359 541c98228d922ba97205dfeae92ef6ba1944005c8a0e162dfd78826c67b703a9
row 1304100 342 be19670597f1d95de26c043860bd3f6121b29ac375cbcfab28cfaeaa1cae1540
row 1307880 359 3a54a829b5c072458c799e7c6db23fbaa60a459ae7699b7ddee409faaee91e9c
row 1311660 362 41fec1da22e2941cc40e8ff34d2dbb751384c6c2177003cb72e4a178467ea5d7
row 1315440 402 db33e1be73716d9f269b8246d6bafce7ff040e9bab8616b2429af4b0aa60539e
lookup 3 16
cell 0 8665 659eb12ccd72316c dSpOexwqKnomF2slbB5iI0kDHw41ajUEMVQXG0kuGx16ACAXWFkZYmo5SHNZdFNFB3A1Bx8caUtlS2pPH1VbR3UEG0ReUARiMTQ1NTIwIDU4Pjw+MCBSMA==
cell 1 8638 3b2b969270c86723 dSotF3dIThoFRkIEdFJqThNVdTRZOSBXCxJiPXItWWJdYj1vLBgEVmBnBBcbcH9LMU8HGDEYOQ50e2oGOHtpOg1qBThcKHAJa3gfFAsGCR4RAAUEDgoAAB9o
cell 2 8712 f99f7c2cd51c0a6c dV8HOmA/EARqPQUvOV4fdxJpTS54OTlhcyhVPzxXFj0JNXNkQDprdgU5AzowA0xYAxQpPEJjeiZ9H1oBdCxsKRwKUXB6TwEedCQQRBMLAQQcEQMAAgMAAAAfaA==
cell 3 8647 0d37300a8686d47f dSotYigsbS00VVE7KQgBH1tQAWR+YnFRN0VXSW93GAdRYmA+cycKB1ILDH4nXD8hbGN3UD9EEA9gIWUDLXc0Ell3dXVMUxkQfhc4ITAyPzIwKzI+MDYwIFIw
cell 4 8662 edc9259322e875ef dV8HOhUVKzYwXlhLSTYXLXMZfEtmIC97NBofOFBoDWEwMEFhLyVUXFUmST5wPz9eHTwpTWRWdHMzU2UxTUIoJxwoMHw4clE7VRUFDwYEBBABFQgJAQIAAAAA
cell 5 8708 677df81895415c72 dSotFwJiAAIAXDl7A3k1BF58WiY/W0xOCGZTa3NjAAR1FBYvEhsva09wFBoybQMcDB5LIDBEVzpULmRtVH90ARIabRpFEVoRbhIGVw8CBwUKEB0CDQ0GAAAAAA==
cell 6 8451 36751147445746c5 dSotYihPYjx7dj5pZy4ESyogEFIGM2IMBRQkVSZIcmYGVgYaJHACRDhIaTAIGXAMI2VPIGJDEnMpWCZbGExdEHJbDWotTBdvfEB5OTM7NyYxMzswMDgwIE1Y
cell 7 8617 4d1d5af14f276b1e dV9yEFtuVHNwaiQ1JTdRJHEfJx91YVNzO10OH20RAGAqBnVrOBYlNxU0LThoeQlbbS1QQh4+e3QDIEQ3ChJnaBBRPBsdAH0jYC87PDUuMTQ8PD8wMCBNWA==
cell 8 8826 b11576adfb5f1119 dV9yEC4nYFNyVktAeSVyShxfPyANMAFVKnMJYXR3IAEPbTo0OiMpMgVcFEUOLWAAWkJqAwlhAltNB0giE3M9WTN2dSIVAFpKTF1SEQgIDgQQFgINCQoAAB9o
cell 9 8718 1161c687175c90ee dV8HWW84DyAESxVvNzpUcwIDBCwvRDljZxMJTFUnCFdTZRsZcFEKTAh4EyxPbjoOISR5XnVKe3QOfiNgA3oZDQlIfBMcfyFCXQIOBwMAFBELAQANCgAAH2g=
cell 10 8622 c71c1876bb69eb8e dV8HOhUVSEwaWWkcTQxBcwFkIlVcSWB0UXxFGwpkWmwhZzp9MVBqch4nUlIHbw1OBFJGTFRKSw9aDzZ6XnEPEgVfW39fDlpSLBlkWgwECAocEQIDBw4OAAAAAA==
cell 11 8558 b6b395013c978286 dSpYSHARVAgxQS5vRgsnC0laW2EgeT4tKhcQd1sPfnYCOhNxAHsPDyVeMwloSGlNZzF7UlUdFXMBR0NQZ1hVOwsjEX4KYTooNnhvWQIIBQIAEBANBA4CAAAfaA==
cell 12 8597 2a3ac2b156f3122a dV9yZRJMRA5bIBI7CQJkLxEYOAArSnImcU4uRV4lSVMwPjNQRwxKbn99ahhdYlkyBEYCZ11kIGkkfhpcNT1PGT0DHjJ/QxoxMExtPjY7NTgsMTQ7PDQ6MCBSMA==
cell 13 8525 79c733bad074b767 dSotF3crInFnQl4UEnZdGnRAfE1mc25oD1cTRBMOHQxjPmdsClgYO0RgAnpsRR0qKWUKfV1zHF8SZFE8BWR1A0t8eSdvTG0GZ1E3IzE4OzogPzY8PTYwIE1Y
cell 14 8648 3fb3238f0ca0b0b1 dV9kVn4GNm1NE3FwXWllcTM6DAo6bFggGF1oTDoMLDpcSDJ3TBE9Yn4HAhhiQS4fcgEfDX5JOxkmU34oHn4AXgh4U1ZlPisJEgkPBBQBGA4EAAYAAB9o
cell 15 8629 28cbc5eed45b8842 dV8HTz8uD1huEn8ZTW4sKFx2bCMaUmNtAGBQZAN2ZRV4CUZYQAZ7cjFMeQghWVpaJlRrVgB7Tx5PIzcVNEtrY0UZPgYHIiEsRnxHez44Nz8+MCo5Nj4wMCBNWA==
cell 16 8612 f8c4b02b5635e2b4 dSotAVJldB4FCVhAcQcDSEYFVCg3BhEOGhY6RWV5T2M4cnQkQSshWj4MOn9VD3V8LgF2J1lyOFcgR3cCV1QnMgIOYFFVP3UJCgYCBhQBFwkLAAAAAAAA
cell 17 8555 e01a1acd348d2b94 dV9yZWdwWhZ7b0xFfgQAMmohAiE0DStuK1kMbVw9KDNmAENjNXovd1xzMhkbLDwKOnE+dXR+OFcfMnFYLVIeG2RcARc+FBRyTTlgOD88OjE+MCA0PTY0MCBNWA==
cell 18 8783 9a80494315114510 dV8HOhV2UQ02RnEoBg96FzRCMy4xalQhNQlaF0xMLhoeOHsUdT5vficJfDdOIAl0cxpdeQwGA1EgXhwsITABYX5rVQluNxh+TDlwKD0/MzEiMTk/PTIwMCBSMA==
cell 19 8631 0a74eacff045e620 dV9yZRIvSx9hP2QyTTkXVgkBChdoPQdPc1gYFgIaODx1FQpSQE8PeyghSzk6Cn98G2s9CgMyU3JEdHQFekpmdAAVSDtjfAMmHRUFOS0yOTk6ID03OzM+MCBNWA==
cell 20 8499 9b67c7bd2b546499 dSo7Ml0jcjI8TFhRM2sfPkVDHwlWDzx7TmgkQ1QFfBEhGx5+IXFqNxg3XRN1VntaSzsTGVEcI3hDaxYJJGcjL1ERc1AGbg1zciQ9NzooMTA6Mj86MCBSMA==
cell 21 8575 7fe5727b7fbce592 dSotF2FtZBIjXGQFJDkUBhtLQWEjEyEqRxw8AQRsRUtFJykrBFRHYgMeGh93MTBzfiMTLVEdJVwIVyZ0WAYSCjYzHTRQHSBDMC03MTwkMTUzOD8wMCBSMA==
cell 22 8777 10476915ec4f4bdc dV9yEE0+IQoyTnc8fXtUah12PCAaPAQeREBjN2luMk5UVklwEShASGZoFSgnZVJNKF1uJz8BQFBYXg46T1xydS4eKScuRwlPUAxyOzY0PT4wIT04OTYwIE1Y
cell 23 8710 42d15d13c8a6f978 dSotFwIXSSAQMHQgFRw4NlhHA19hDxNMFwglTBt1dEFyMH9RLRRVCnIUQBZICGhUb2oeamsIe1ReQUgNAR5pAm0gTlYuGz8cZlIWThcKBA0GEBQGCwEKAAAfaA==
cell 24 8483 2a677763f8b7e65d dSotYihZJHpqKkgCcBMqZCoBEiA+N0AkEk19YxsfNXcwQQA2aU93Tl0rKzZEJ3seXnQHb0dBR21wWDxxdA8jDRpyQhsgDUx7RWoqODk/Mz4gMTg5OzowIE1Y
cell 25 8760 70af28f061b4646a dV9yZWcTIE4WSQwECQkUbQgeSD4uDRtwe1RYf3Qvf2VTIVApH39dKDYAcUt+VghtVhASKzxzUioUQx5iWh9uLQYEPQ0eHz8bdXcQAAMKAQcWEQIABAUOAAAAAA==
cell 26 8606 f765ccf69d0ba791 dV9yZWdwOXplQDk4AWl8Q1JPHCMPPRNUEmoXeA92E1d5WT1GSnkKMThcB0pUPzR/BAxnQVgwCB0EDiw3KiVOKWAIPzs8IEZcWUYfTxIFBQ8OEBIODQ8OAAAfaA==
cell 27 8503 d4f4a2f4c70c986f dV8HTz9bUEkSQX8sbw1XXSEwI2h+CldhPykcUEhydF8oMmEvfRwXZlwpFQZQe1dGN0UAKEcRKkUrYlgmLX0id0k9B0ldGhsdUQRoMzE4OT8mMTU5PTw0MCBNWA==
cell 28 8746 96f55e912d56a30e dSpYSAUtXCMPKUdNFW1LdEg3E2cUKXEsCFEjUFA9M0AYcz8wVTUGSBZQSkEWG2RiT1RuTjVgQDN9fis7VH4tMXxhRyo+KEsSbxsdBggLBRoBEAIPDAQAAAAA
cell 29 8694 dbd2eb591dac99cb dSpYPVpJf2FhKC1ZWjMpKnMhZmpLJ11iaRg0bEEiBTEQWmIRQBpgfQoCZ38ZeCV2HEg1Kz9nDRIHc0FSKl9BFEh0DDheCngrLQwrQAMDDAcKAAYAAQIGAAAfaA==
cell 30 8586 68a490d06e83497e dSpYPS8WG1QQTltyDnpOBQ1dMxldWgIbMSATYHtUR1g+QQJtDGZwKEs2DjsRfEB9JyQfL0gUWBsoT1dxKX9cb1FBY2xdQVVzSl0qTAcKDQEKEBgKCQkIAAAfaA==
cell 31 8703 ac7b4bb10de86e96 dV8HOmA/cx09UAoobEBHI11eGGRpMXZYfCAbdQ1nAFhTLV4+bHEGMW5bE0c0PA8jaVxLcFcmPDtcMRdyQg5eWkNQI0w6GQAnAz5rKDY/OzM+ID01MTQwMCBNWA==
cell 32 8582 4e032b4fef5eb265 dSotF2FtEThqZyZmcFsLAk5THGJnbHQrREJNCwgCJkNrfl1uCAZbYTRscjMvdyQqNHM2PUsbPA8ldCVEAzwFLSVeDF1qZSlkPFxVHQYOBQYQFwQECQoAAAAA
cell 33 8635 8cc3fd65582c6c9d dSpYK38ADXweGQBAEHZoLxYuCjAke3hhYnJpdzdQfCF4YXdzIBpkSmpzF2wFRi8VQW54ZyIEM3J6CioNMRVGKgYcUxchbwooJDsyMT0iMT41MTI6MCBSMA==
cell 34 8488 737d9fbfb0024fb7 dV8HOnZvEDcIQAQGWCppeVtaVFI8bRZPbABqJDM/aWsjGSNrGC0dURBxRHRcVUZ5En9yaWdPY08UUGhVbUJXUU8eUUJqeR0ibAUUAAAPAgAHAw0DAgAAH2g=
cell 35 8540 619af29e73374e9b dSotYig6XkEeX0BgJjsYPyEEQHU9YB1xBwERcjBWKxpJdEkraFIYbgBSLWk4NgQjaD1SIi1jTwVsHUciNXdrVx8PbGQ0Z1Q/NWktDQwDAw0aEQwNDQUIAAAfaA==
cell 36 8704 a279364b44f0d051 dV8HOhV2MncbcwY/El0UXX5yFAQlQjcCTFNYIRdSBlkbBER8VgsYPk0kK3Y1Q3MDUBonIBpsfQVUOg0gEUh3bBUcFAMYQURoYg10AxkMBAwYEQcNAAACAAAAAA==
cell 37 8652 98669ee2a501e301 dV8HOmA/ZVsOa3xqVAgjdGwyQlk5UQA1FyU1Tj5JADVSXFUNcGVGQhMXHSEIXlMYR29fOycMPFQFKDoJXjEUfUVpazt+GGciSRltGxEABAMKEB8NDwoIAAAAAA==
cell 38 8593 ca6c3a31c98dede1 dV9yZWdwL0kJbQEeB3wiRU0MKAMscFlNb0UAfBYZN0UGWlk4OGBoDwNQXUMIMRlDQi9rGjgPDTcMHhRBDB0gZgY5SXgcNVtELmc9MDQwMzc+MCwzNTAwMCBNWA==
cell 39 8693 45585cc95c83a9f9 dSotYl0GI0BuXSIVHR12WQNjNlwgJmN2GTxNa2AIFzNBP0YRZBERJ1BQOmoja3AjZmwWMko6AWECMBkdTCZnGDszf0I5REtkWQFpNzY9ODQwJDs3Mj4wIFIw
cell 40 8654 87fbdfbc8b8a2829 dV8HT1wha155LDZIQygCKEtzKg1dBmExSFcbWT4dAHZGPgofBmcKcUM5L0BGIW5CfHVIAQwDE2RcIgUTJHtrOzZ5G1JjUVJhNnNEBg8GBAgABwkLCgYAAAAA
cell 41 8690 9c983517b06c30ec dSotF3c9ZFQLBR19BgNheXAMPTMVPWZpRDEkIG9LbRkAbDoUFiInUj9odhUVdR0qIS5EdEFVVl92NCMaBWkEewoHWTI3GVcKJzlLBgIIBQoYAR8CDQMOAAAAAA==
cell 42 8752 61f41a1449bdfe69 dV8HT1whHmJ2QHZcSWc9SxFsKQtUGUc3RTwLZ1V0OlxKDQtzT1JZEEEKPBkiVhgqNUcXICksLiF2J0IdeRVpKCwjexIvZEIOeFVOEQsMDhQBEAkOCQAAAB9o
cell 43 8685 621313b770030f53 dSpOewoPEQFAZWBaSjwIWVwDWFBaVwZzAlJgT2YML1tANCNANjVeZTJLEQF1IzR9LHJ3R2ZCdxEeb2UaWSwrdl8TSEUYGhNTbTU6ODY0MC40NDo4MCBSMA==
cell 44 8388 b3b4c09812257985 dV9yZWdmaQ98GmZYFX5YdUpICzNMaTdYQ0l7HBg/IT9AATcQGAt/JH5jSHVXOHA3REYGKXVdJFBReiMPBSlkVUQfEVo2WmhZTXJQHwQDCQ4QEQwKBgMMAAAAAA==
cell 45 8490 3bfca0a73a5b7ae7 dV8HOhV2MgJSI3hzZHYqZmJJKFZsHm8wV04kHHIKBiwXaGJHbk9YDjlHaxJTBSR+OWUhc2FxY3MCDklXSlY5UHQZDg1OCBsNbGYFWxkHAwUaEQMKBQACAAAfaA==
cell 46 8869 c4899ca6aaf050de dSpYPVpJaVJ4L1wjVxp+ZRZhJVpVAwQJKHlKBglbXXsFOG4oET9/J00SQAVjPzNtcGIReE1MbzAdVWwkQ31wZWVyUmgdbT9QCwU0LTE4MzI4IDA/Nzo0MCBSMA==
cell 47 8808 ffd6bd59e716eb84 dV9yEE0oZ1plRRFBZWg2JT9+EClMQ2EfVj4DcFdBDk4IJTU1f2czCxxYSCptUWhaDxEMU3JcJDxYKTgiN3ktI3N+EHAIAhdZV3kBFQYLCAQADwsCBwwAAB9o
overall 7bd6918cee0d57f42945db27a7f3746ca47fdbc33f1c83cae3082c805ed317b6
