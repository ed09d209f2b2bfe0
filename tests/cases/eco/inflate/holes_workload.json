{
 "generator": "tests/cases/gen_hole_cases.py",
 "level": "inflate",
 "run": "holes_workload",
 "segments": [
  {
   "gap": 0,
   "data": "c17e009604c13b0e",
   "new": 1,
   "hole": 1
  },
  {
   "gap": 120,
   "data": "c2301005c0bbbc7a65bdb513276c85f89c0052592e0cb644831411a742dc9d992fb6fe69e50dc3a33ff7adf6636d6b7f41504b2fb02f1a0cb5adfdb5acb5f406c115a61349922449c106c3e97e5e6e973b040b4cc749b0c33452f080a584401fdd10c638c640087c7487a8c85950602921d0ab53fa39cc8c1084e0741a9025215067c7e130f9212a04aa8ef3889c7fbf3f00c17e00bc04c13d6e03211080d1bb7cf508cd302cb054517e4e10bb4214ebec4a6e225931ae2cdf3def3db9cfbf63fba571993f8ffb3edff6e336af08fb3637da9383c67edce6f57cdbb779207cd1aca8aaaaaaaa9a70a7f17efa387f7f9e10ce34cb263c68969370a1f54e2c2145d3ba2e8e601ab2ad0ce9c412d262d93d1a8287c52a433ab104cfd96b8a8690424ace18c246eb9d5882d7c58b6a42881e969a18d2892578d5d5635104b7508b31a4134bf0baa69c6b44300dc99c315eaf7f00c17e00b104c1396ec3301040d1bbfc7a40cc701949ac822c27885d112ce448809b0042445786ef9ef79e9ce36f5f7fa9dcc6cfe3dcc6dbb61fe38eb0ad63a53ed9a96cfb31eed7635bc78ef045b54955555555350a2795f7cbc7f5fbf38270a59a17e141359f851bb535dc2c94a88b5a7684124a56ba34dc629816738f69464839a84e7469b8c59035659dbd20e41c2c467a17566a6bb8c5e08be93c2d11c12ce4e27469b869583c9b5a328434851813bdbf5eff00c17e008504c13b0ec2301040c1bbbc7a15edc6890d5b213e278054510a832dd12045c45488bb33f3656bef9a5f38f7f6f86ca51d4a5ddb13a1e496f12f15a7d4b53da7b5e456112eb82555555555d5206c38c7db69ba9e6f08136e712f7c704bbd70c7e745c8f83c13cdbaa071d8593284a14b61649199687d97fa10078b01c176dd388c2ccbeff707c17e1c0704c1bb0aa8e78d05d077d9b51092b6aea74a3181e927ae3efec2830d6e02667c5285bcfbacf56ffcf5f3ff7efff59ff881df7ffef1afbf7efbf9b7df7efff3e71f7f73b37ffe05c16fbffefc153ffe8ddff103bffdfee7cf3f7ef9f3b75f7ffe0ec1dff1c3c7ccccccccec047fe107fefe8ffffee57ffeeb1f10fc821f6766e6827fe1c799a599e07ff1e33dd0fc748d311d0541506bebf0c9032d4ad966f449087675ac0d9f3cd0c2b4a7ea6c0941a4def5e193075aa4f6d6555d43c0d60c1b7cf2408bd1645c041d82492d7ae093075ab4c6b96d944150aee11df8e481e6a3d913e335104ce9e5183e79a0856b473ba31b8259f50cc7270f341fedececca862047a77cf1c9032d5acd36e7ba20d8d2a5139f3cd0bc352aadd80b41b9aedbe293075ab89e339c351034d52f069f3cd0c2742d22cf09c150abccf1c9032da81d65cc1b082a7577139f3cd022742639950541ba66d5e193075a50bde3d2aa2168d7f1737cf2408bd68e4bbb39087cd5660a9f3cd0a27518d13501419e465be093075a8c46861d6b20d851df347cf240f3d6e43673098153f376f0c903cd4f23c63a7d212075ca1b9f3cd0bcd567acab12823c2d9ae393075a8c56541d632048d71e4f7cf240f3d1590e7713827675afc5270f343f4d6febcd86204ac32df1c903cd47e93b6b5110a4eb952d3e79a085691d19ce842047fdcaf1c9032d4a3df698bb106c2b798d4f1e68be9a6ebe5906419446b1f1c9032d46a3a7bbac20f0d2cd347cf240f3d28eb9b20a08585ac7c6270fb408ddae263b21a85363363e79a079e95d328c0b014d6363f1c9032d4acd2bcc181064683a0d9f3cd07c7483ee1184a0a85c377cf240f3d3e8cd894c085cbbfbf0c903cd476d58e1ed10d0d5ee0c9f3cd0fc74db32e20a02b6c6f9e093075a507d22323910f4a855143e79a0856bdf742e0b023fcd22f1c9032da8798cdd4c089cead18b4f1e68de7a9115170641a8a7253e79a045e9167dad12025f0d6fc7270fb4a0d698"
  },
  {
   "gap": 0,
   "data": "67bb4330a976def8e48116ae5d67c90c08aa9533864f1e683e7a1b563d0341ba4695e393075a84faac739d10c4a8f9363e79a0f9a95db37b1c82a09ad9e093075ab4ba6f545640e0ab0c337cf2408bd1a04dd438043ddae18b4f1e68be9a743bdb81a0428d15f8e481e6a775b375ee10cca9dd043e79a085e9545f540f04a99d1df8e48116a1cec9ee4b087c35cd079f3cd0bc743b7dce0f8235bd1dc7270fb4180dae25af20a8d26e3b7cf2408bd2b6eda33904ae7ebef8e48116addd1dcc3208dad4aa0e9f3cd022759a936503c196eef5e293075ab832a7fb7a2198d09c223e79a005d5d3bde206026a58163e79a045e94da4f512824a4df3c0270f346fbdf0766e42303a65834f1e684135ebad8c82204d73b8f8e48116ae9363996610b4162df1c9032d5c9d61174b087674ba039f3cd0bc75c622220a02d39a2a7cf240f3d3191fce3504357a1bc4270fb470dd8db2998660571959f8e48116a98c288b69086ab53d0c9f3cd07cb458d7c3816043b358f8e48116a9"
  },
  {
   "gap": 0,
   "data": "e74edf2808bab598",
   "hole": 1
  },
  {
   "gap": 0,
   "data": "834f1e683e3ad39c1942e0a18c757cf2408b51f6a5191b8235ed1ac3270fb468ddb44abf81605cf3aef1c9032da8e3ddbd4108e63422079f3cd0bc75a2fd720d821ccd29e293079a97b675645c43b0ae9e3bf8e48116ae6d74da1202772dbae393075a509376732404ebda5b814f1e68de3a1b9d1603c1ae5ecee193075a98eed46cb0202857763a3e79a045ab795cfa0d0455ea678d4f1e68de5a6d95160341a4ce46e393075aa4566f9e072168aa59043e79a079eb767a710841bbb6bbe193079ab786a59d5b43b0dadd834f1e68be7a69b9790381a75e58e093075a9466d3b77220a8530b737cf2400b53e34c790604e33ab6834f1e68d16add3dd609415367a2f0c9032d52cdf7ce7b21a8510b2e3e79a00575d7a76884205cdb19f8e48116a6de6131631084eb700a9f3cd07c95d7511e09015bc767f1c9032d427be73c2621c8d4ba223e79a0852bd377370b021f4da6e193079aaf4e577bee40109ab9894f1e68d19ab1bed609419c76ece193079a975e8479de4110ab5619f8e481e6ab9d6b6b9b10f4aa652f3e79a0f9e99d6df51082083db3c5270fb428e5655f9441d0a556bef8e48116ad17c1631604555ad6864f1e6891ba11e7630dc1badad1f0c9032d4cef383c330836d558894f1e"
  },
  {
   "gap": 0,
   "data": "68beda59d5e309c1",
   "hole": 1
  },
  {
   "gap": 158,
   "data": "ae8677e193075a981eab867510c4a837179f3cd07cb4f6f2ba0c02d7bd347cf2400bd7d8e13a0d821d65dee093075a944e755e5540c0d4da4e7cf240f3d361f964140461ba6d894f1e68616ab9f4dd8520a97757f8e48116a6be1b3b9e109c72a3f0c9032d5219b7cc22041cdd99c1270fb4a0664e646440d0a3b64c7cf2400bd3a94ecb4c08480dabc2270fb428e56644c540e0a7b4727cf2408bd06ecfaa0b08a67569c4270f341ff5a8ebab85c053678bf8e48116d49cb5e83808a275ca0c9f3cd07c35ca63c886604e2daef0c9032d5cd7ceda772048dd1ce293079ab74e256beb2068eaf81d3e79a0456ae5cc8e3504996ae7894f1e68617a7336650701a9d51ef8e481e6ab971be3dd103074b31a9f3cd0c2356ad6e80b419fd690f8e48116a9d315eb951074ebe6063e79a085a917abb613822abd48c3270fb4708d19f66d40b0a733b9f8e481e6ad7ee36bde10b4e9c5193e79a0f9ea64c6e424047475efc2270fb430b5e93c3742d0abb5d7f8e481"
  },
  {
   "gap": 0,
   "data": "16a1dedeb9131084abd10f9f3cd022b5ce22bd1c823dbd5bc3270fb470bddeb1b285a0572f6bf1c9032d4cf36ec27a20e068f7193e79a0f968e598771b041d5a7e864f1e687e7a3be1434230a5ce2e7c"
  },
  {
   "gap": 0,
   "data": "f240f3d6b18c6511",
   "hole": 1
  },
  {
   "gap": 0,
   "data": "022f6554e393075a9472cc2a3b21f0d4c8597cf240f3d6db98ad3a083af5d60f9f3cd0c275cbf7dc12820a659fe393075a509b7be1490822d4cf0c9f3cd022349ae369014187da59e393079a8fce9e9bef41905a778d4f1e683e3a51bd1e0d41866e6fe193075a84ce7a7ba64390d4342f7cf2408b51dfcaed6c08bcb52a169f3cd07c74ccb6230941a69ed7e293075ab846dfd12f2128655be393079a9fce5e722a2098d3b9587cf2408b50f22a2d16026ff5c8c1270f342f2d8fda9c826057db66f1c903cd4bcf6ecdce2188548b223e79a045eb545f4f1404356ac1c1270fb418cd496fda4130a3e367f8e48116a66995333d10d468d2079f3cd07c742b976b078153c373f0c9032d5a3b87e59110d0d46e079f3cd0a275bdd8ed03c1b46e54e193075a98bae52c7b210853a6173e79a0f9a95b6c943704dbeaacc5270fb470ed9b3ec640c055b3487cf2408b52f3a8483308ea34d9894f1e683e1adee3f4856057cd2bf0c9032d4c2d9cb59e10e468de393e79a045693a7b3c0a82310dafc0270f341f6dde1cad21f053ab697cf2400bd70cb75c4f08caf58e894f1e68de7ae393690bc168b0179f3cd0a295e99bf48060422373f0c9032d4c2367f22a2018d3b0717cf240f3530f4f6b2b08aab4"
  },
  {
   "gap": 0,
   "data": "19874f1e68e15ade",
   "hole": 1
  },
  {
   "gap": 225,
   "data": "b37103418f46dfe093079ab7faa507b72068ea1e0b9f3cd0fc74384e722118e578e393079a8fd6f5e4d94230a677bef8e48116a13e6b241b82362df7c4270f343ff5196b1f87c0d4d21d9f3cd0a2359bd93e0b01538763f8e48116a345ef6b3708b29463c4270fb428b5e15da54350a3633df8e48116a5c5d8755b0872b46a179f3cd0827a765db70e4198ae97e193079a9f6e5a947743e0ea56814f1e68e16a53e15607c19a7adfe293075a508b55e96710c4e8663b3e79a085e9ecb06a08416b44129f3cd0825aa471bc20a0ebc5043e79a0456bd1dcfa0c820e6dbfc1270f343fed366ed84140adacc0270f346f25adc2fb20a06b6c119f3cd0fc343dd2630e82d688347cf240f3d6cc097a0f0443ed5cc3270fb430b5f08ca882204c6d26f1c9032d4addc6ce2320f0d2de0a7cf2400bd7cba8f52d08d63579834f1e683e6ae7b5be0341b63258f8e481e6ab7d599d5110cce85e363e79a0796bdfb87b1a044dbdf4c0270f343f9d9e1d664050a5396bf8e48116ad937917171054ea6d143e79a005b5726d2f0a82a2b64de293079a9f5e5777c7424053f2129f3cd07c34bc6dbc1b8236cdacc6270fb4701deff5b281604d6965f8e48116a663e375b9109456f4e293079a9ffab6c75c41b0a735"
  },
  {
   "gap": 0,
   "data": "e5f8e481e6a31b56",
   "hole": 1
  },
  {
   "gap": 0,
   "data": "c13e087ab5bc1a9f3cd022f5ecdcfb0e82"
  },
  {
   "gap": 0,
   "data": "d6b1487cf2400b6a5ff778160431ba31874f1e687eea539e990741a4b6c5e293079a9f76d674ee42d0a5b77df8e481e6ab9c080f1202aa553a3e79a07969c56d7a0504d57ac1c0270fb4308d99bcab83205dd3b8f8e48116a91ded1ed310b0d5a61b9f3cd0a235e6cac31a02a66ecde293075ab41e2d3ca221e8525e253e79a0796bdcf5461182d321894f1e687eea3d39ec852043a3cdf1c9032d52831dc51d0838dadb8b4f1e683ecaf0b8a886204c632df0c903cd47b9395e3b108c769fe193075a945a34dde8106ca8f50e3e79a04568fb15d716021f35f6e193075a985a55ec5641b0a1460e3e79a045695fdaac1904adeb4b7cf240f3515e56562704515a398e4f1e68517a1dd1cc81a05de396f8e48116adc9ee1e3708468779f8e481e6a3db3b7b9710d4e8c41a3e79a0456ab272630c821935bbc5270f342fbdf2ddf3856053833c7cf2400bea75b80d0d02ba6671f0c9032d42e7ea7a7721a8d5f6357cf2400b53565f6d1f046d1a9b814f1e68615a45ef0d872047871c7cf2408bd26ae38c2d04a96611f8e48116a1563bb59910b8eb982f3e79a0852b2d2cab17822eed49c7270f341f8db9eaf581c04b"
  },
  {
   "gap": 0,
   "data": "b76df1c9032d4abb",
   "hole": 1
  },
  {
   "gap": 180,
   "data": "6a32cf20c851f6119f3cd0fc348b6be70541965ad8e093079ab7a679749943b0bae1854f1e685e3a7771750681533378f8e4811654d2cb2a08419d6e6ce393075a509365ac30083c35dc0e9f3cd0223537f3b602821c65d9e193075a84baa54d5442d0d4e95d7cf240f3d1ae9a696f08da34e6129f3cd07cb4fb9cbe09818fded8e293079aaf7a77f02621c8d69d357cf2408b52f71db75c086ab4221b9f3cd022d56e6e7a1b0277ed76c7270f341fbd30f39e83205c39ddf8e481e6ad59cd700f08521995f8e481e6ab464f672f043d3a3b86ef13fc8a1fef81e6a7d9e6be91104c2bd71a9f3cd0c2753bb9b58460538f95f8e48116abb9535947083a74e7029f3cd0c2742d6e331682d29d717cf2400b535adcf41904de6af4c5270fb4a0ce067d222148538b4e7cf240f3d5e6d986250491da5e834f1e683eca62b8d542607ad5c4270f346f3deff41e83a0a9b775f8e481e6a3e4d9f62e041eda59c4270fb448358e5b6743d0d4a92b7cf2408bd2dbba5b6b08d6f5bc139f3cd0a2b5dc76ce08418dba9be193075aa41a33e23621e8533a1b9f3cd062348637ed0b81bbd6a5e193075a507de3267721c8d43e5b7cf2408bd408ebe20c04bd7accc3270f341f5d67df1e2148ea5d1d3e79a0456997"
  },
  {
   "gap": 0,
   "data": "dd8e13824e6de7e2",
   "hole": 1
  },
  {
   "gap": 0,
   "data": "93075ab4c6d6466d4350a166b7f8e48116a561dd79e110842bcf0f9f3cd082caf00bbb83c05bd3aef0c9032d5c9769b361106ca97b363e79a0f9699ee7b11c022a6d069f3cd022d576f3380e419856cee093075ab47a66866f42404df7c3270fb470ddac3c9b82204eb39cf8e48116a3116b6ddb1044ab310b9f3cd0a2357ac3af16821d2567f1c9032d4c27e332772088d0d9497cf240f3d374865d3604349daac0270fb4a0769777754340d3dc1b7cf240f3d69ef09c2204391ac1c1270fb430a577756643701ae7874f1e68515adb99b50e418e32c2f0c9032d4af7ac8f771064a9f3069f3cd07cb52dabe90341add2e7f0c9032d567936975310d0d493864f1e687eca085fef822047a359f8e481e6ad7d793175104c6999253e79a085e92e37a702023f6d73e293075a840ec9733f084ee73cf0c9032d56637bbcf32098d6482e3e79a045a8f1d63d0a822eddbcc4270f345f75d65e4d4130ae65d5f8e48116ae111b156d1094e9701a9f3cd06235cdc3bc0782281d5bc3270fb408bde8c94a87204fb3d7f0c9032d5aa366661910742a771c9f3cd082ca8d298b8560572daef0c903cd5bcbc8286f08e6b49b874f1e683e9ace8da243b0a7e7b6f8e48116a6cbdcab21047dcad8c4270fb428bd"
  },
  {
   "gap": 0,
   "data": "aeee6442b0a36be6",
   "hole": 1
  },
  {
   "gap": 164,
   "data": "f8e48116a1e9e69999108429"
  },
  {
   "gap": 0,
   "data": "dd179f3cd0a2f4a2dcc71c82a5ce5ee193075ab82633a21810f868870f3e79a0c5a8aff1ba0e823cb5b5c0270fb4586531776a20a8d1b24b7cf2408b54bfaeb95b083ab433894f1e6891ea41bbe981a05df7b6f1c9032d56d9e9dd7d10b0f578814f1e6811cab2cee986c04d83b9f8e48116a3de3766b51030f4d6894f1e68e16a6197e70d41ba6e5fe293075ab4eed474f120086573f1c9032d5c7b69b16110c46afb3a3e79a045ebb531ba0c820e5dcee293075a50a72b2cca2048ea5d2c3e79a0f96a7baf653904b1ba45c7270fb4283586dd142168d338263e79a045696f47ed350431dade854f1e6841ddc9be6642b0a55939f8e48116d47066d91804b53a36874f1e68b19a5577c986204fdd3df0c9032d4a73936c1a04193a57864f1e687e5ab63d1e0dc19c8e87e193075ab4766f1b2320c8d52b377cf2408b50df74861f04617ac9c4270fb430e57471e220e8d28b1a7cf240f353bfb465040453ba758e4f1e68e17a75b38c82604d27f3f0c903cd4ffb18b7d510a4e9b8393e79a045a925afca03826d9d73c3270fb468ad9c8db48160526d3df1c9032d42c732626a20c8d1f3347cf2400b57b3b0693a043bead1854f1e68e1"
  },
  {
   "gap": 0,
   "data": "5abd9d9d0601a916",
   "hole": 1
  },
  {
   "gap": 0,
   "data": "6bf8e48116d4dc2c0b2e04357ae3894f1e68119a79498b8420a9d54b7cf2408bd50a56d006825eb519c7270fb428756f9e554090a36b6bf8e481e6a3e9c60d26044d8d75e293079ab7560c7b3621d8504b0e3e79a0f9a937f3d60d023fbd9ac3270fb4283def9caa85a03476029f3cd0a234c9d8f383204c2dcaf1c903cd4fb99cc81908227582834f1e68119a79353d07c1acded4e293079a9f56544d754030a3d77df8e481e6a3e4ec6c100286f266f1c903cd57ddd2222b20c855230f9f3cd07cd47cdcf70e02a77acee293075aa47a55b78543d06a578e4f1e68e19ab5999705015b39b5f8e48116a5dd31c35c083cd459834f1e6811ba33ed8c82a04733e8f8e48116abb9ee8c5c08bc94cec1270fb448bdbcccb4842057abaef0c9032d4cbdd3799510e46954139f3cd07c75ab2cd80ec1a45a6ce193075a985a5af4984150a364063e79a0f96af5a6df14046cbdf2c6270fb4a0ee84b3d320d852b20d9f3cd022d52edcd61c82a4da31f1c9032d466dcaaee62088d59e4a7cf2408bd2dd9af14b08f23473139f3cd07c35c77de706822eed0ec7270fb418cddadebd8080ae3651f8e48116a9d695d16710646bb61d3e79a04568458f6d1a043e3a33874f1e6851daee97950741522bb3f0c903"
  },
  {
   "gap": 0,
   "data": "2d5cf3e6c2272160",
   "hole": 1
  },
  {
   "gap": 110,
   "data": "eb85273e79a0f928ad99ee09c128c31b9f3cd062b43c777d0282a1ee2df1c9032d4a2b1837d710a4a97b2e3e79a0852b23efa2038230f548e293079a9f6eae25e72088d269263e79a0796b774d9205c1ae8ef3f0c903cd57f77ced7a21d8d1ee3a7cf2408bd1f6b5be0e08c675321c9f3cd082da9517e60341b736dbf0c9032d563d97c11b08c2d49c8e4f1e6841ede8f4cd86a0d5af169f3cd0fcf4ba6eb90d015d8f3c7cf2408b52bfbdaa69087a7427884f1e68be3a11eddb054195e69ee393079aaf56771c3d2048a5"
  },
  {
   "gap": 0,
   "data": "65e093075aac5658db744290a5de9bf8e48116a6e9e9e196104cebcd383e79a0f96887b5910b01432b7bf0c9032da8653d196110b86bcd363e79a04568273d6e03026f5dbfc1270fb470ed99089f86a05d3778f8e48116a97e79199b106c6a970f3e79a0c5aa959ddb3404d37acbc4270fb458b5a9badc80a047f3d2f0c9032d5a3de2ce7810e4e8a4353e79a005358e699c8280ab74129f3cd07cf59c1e1d01c1947a76e193075a8c162baabb2058d7ba727cf2408bd21c8bcb2504abdb36f8e48116544e8ce71e04691ac1c0270fb418bd30cb3a42b0a5d991f8e48116a3ed71731d1078ebfa119f3cd0c2946b47bb86204dbdeaf0c903cd4fe758d7751014"
  },
  {
   "gap": 0,
   "data": "757c894f1e68516a",
   "hole": 1
  },
  {
   "gap": 0,
   "data": "c72497101435c3169f3cd02275bdabfd028254f7233e79a045a98f7b861d04aba4253e79a045a97778f711020ff535c7270fb47065cfed9010d4e9d41e3e79a0856b641d2713822ecdcbc1270f343f0dcbad2a42b0a35317f8e48116ad79b1b69310d035a30e9f3cd0fc3463b9560741a50eddf1c903cd473bfbbc7220a0a93b079f3cd0a2d4e6c8ca8080a6e73df8e48116ae39d55d740846ddddf0c9032d4a2762bd3620a046b5e193075a94d6c4d6a543d0d4b8727cf2408bd02e8fa41b04de9a5b834f1e68e1dae575360e81ab65383e79a045e85d56f53a04e35a958b4f1e68913a77bce983204acfb2f0c9032d4c87e5974708363432039f3cd0a2944d5e3721e8d34b3b7cf240f3d3e0e66c1504a7ac3a7cf2400b57a64fd90c04aed699f8e481e6a7ed91e963104468c41e3e79a0f9ea465f160d823c8d60e393075ab89ee7248f10646966073e79a0456ab2c62b08c1e95e1a3e79a0456a9be54e050461ea338d4f1e68e1ea35eee105c18e4675e093079a8fe62d73a721a0a9071b9f3cd0c2b4d7b2e30682a06e37f1c9032da89d67d5b61074a89b2d3e79a045685b570d03029ade5ee293075a84b67b2e99102435d7169f3cd0c275ca799b0ec18c26f7f0c9032d5c"
  },
  {
   "gap": 0,
   "data": "c77cddaa219851ab",
   "hole": 1
  },
  {
   "gap": 110,
   "data": "497cf2408b55eef86c110253df687cf2400b53b3ee082704b99ab4c1270f343ff56574ee4230d4e8233e79a0f9eaf4edf002823cf59ec3270f341f5d675d5c4110a7bc397cf2408bd665e4c53904a69566f8e48116a9e5358c7308d695668e4f1e68315a3e75b50d01579db6f8e48116ade4f5b11382382dcbc4270f346fed59dbb48520465997f8e48116a67e5b739e10b4ab7b1b3e79a045aa75d8763a041b3acec2270f345f751f63db4110ab53477cf2400baab9576f2c04d15a9dc4270fb4a06e738b46089ccaf1c5270f346fcd8b19ba4190d4a8327cf2408bd69bad5a26045bea6d8b4f1e683e4a5b8f088720356f1d9f3cd0c2b4c7cfbb07025299eef8e481e6ad3de6c33a089c7a79814f1e6851ead5dc1883c04de33af1c9032d529373deb61054e8cc1d3e79a085eb5a1ad90e81afd2fcf0c903cd47ebb87bbd1050afaff0c9032d4c736bcde32070d363129f3cd0fc943c6f378320423da2f1c9032d42273a8bee1054e978109f3cd0fc34cfb7e61602b6765be193075aa4ee86555c41b0a3c9397cf2408bd6080e990e8187"
  },
  {
   "gap": 0,
   "data": "a6c7e293075a8cf23272bc20285356173e79a0852b9b35d70bc1ace664e193075ab4d69e8f454330d4da347cf2400bd34ab6db2404353aeb"
  },
  {
   "gap": 0,
   "data": "864f1e68313ad3c7",
   "hole": 1
  },
  {
   "gap": 0,
   "data": "cb832052ef38f8e48116d4e6042f02822eddccc6270fb470ddb6ec5887204bcf2cf1c9032d46afc2ae6621a0a9db353e79a0c5e85da545170413eab7864f1e687eea1693eb06c150dd97f8e481e6a73bb7e3551074a9190f9f3cd062b47a2ed71d824dbd63e093075ab8766754ec414057bf327cf2408bd5dcb07126043dda6d874f1e68119ad7b91607c1948e93f8e48116ad799ec60c0826b5ae0b9f3cd06235eca6bc0941b8de59e393075a985e4db8cd4010aede3bf8e48116a5dbb64b160449f564e193075a84f2d2696b104468ee1a3e79a0f96aed9d5b180439da7b874f1e68513ade33de0901a9b656f8e481e6a3641beb06822da54fe193079aafe6d846c44150a695e1f8e481e6a7cd62da12825db5b9c5270fb4489d6cabb28180ad5c3b7cf240f351cbbaa82c0826d5620e9f3cd0a2b4ac939984c0a91336f8e481e6ab53ed733e1084abef253e79a0f9eaa6772c0b822e658ce393075a84266db7bb20186a64193e79a005d5b76cb307029adab2f0c9032d4cd7dbbd7221c852b6139f3cd022348d3dc980a04eab2ef0c903cd47737679e610f03486864f1e683e4a77bf2a872052ef2ef0c9032d46db2fac8210d0352b179f3cd07c353738db0bc18e4e57e1fbfef39fff07"
  }
 ]
}
