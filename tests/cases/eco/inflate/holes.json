{
 "generator": "tests/cases/gen_hole_cases.py",
 "level": "inflate",
 "run": "holes",
 "segments": [
  {
   "gap": 0,
   "data": "c17e00fdaa562a2e",
   "hole": 1,
   "new": 1
  },
  {
   "gap": 120,
   "data": "294a4dcc55b2524a2dc9282d4e297148492d28c950d2514a492c4954b2aa564a05ca81c5420b8042a9401957252b437303303004113a4ac54035ae211ea1c12e2140f950252b0b9068298836d2514a52b28a8e5632d033303032b6b43432012a31b6d003b2946275e0e216c6c62071133d4b735384b8898121900b1437d433303643566f6e6100143732d133343440566f606a0e1237d6333730578a8dd551027a0261bb295897a1a19e898521b22e630b4ba0b889999ea1b931b22da6605799ea199b9ba05a6206526eae676482ea58130bac8e323200899b98ea195a22790268ad39c81c606000ed42516f680832c714286e01f4446d2d00c1"
  },
  {
   "gap": 0,
   "data": "7e02c200bc0243fd76553a78434769334b4f354c73316a4b6270573171795b734269773468554e765a303946585867396b3445555030346d56525844434b66376551325d6c4130444e3230426b7857364d64684a516f4d62706f6735583863486677445878623558332c697574625a4654664d31314b475b63675a2e733a54555b6d767133556d3177416d4b343058697277685b484e795a457846376f4a3537504230385b574d366463703050465d506b702c"
  },
  {
   "gap": 0,
   "data": "3153796f7643554f7971484a754f5d3750646e49512e7178324a446562466646654c6f5a63652e45536438645b67563659526f387a6d54654a77574d3473326b4563767a353463333955484a225958513a7030226e42467a3938514970755676344e5d5d32316c6b766e68565835334d37452e647a4b73632e757056"
  },
  {
   "gap": 0,
   "data": "56535d6468547359",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "5334726e3a646d306768414d6e55466c3a6157474c48507361634e2c35326e4967356e46614563376f4a7336765a5653354f67624a74676269644759397a55564271494b3676512e6b5b484b5a7553614b4675774f3659567a45334b5a6b51396d535a7267576f3071356a674c3343513a2243473679507148374d64226c31534e496f355b567365475454446a43586c675a3636323569554f227042744372782e5430756f3279475a67334c446942476a374743424d6b6a362e703239754f34324b6770716376767249345330523145434861303262725b765a6e4c37646b705953364141494869377637384d694a45417a4b4f2e34692e79434544335a62436c63672e317878364677655a4e6e3053226a4c6a364f61303122752e73344e5833693a5138634d7747386b7822534d47376e51777347505a78456c7073777235482e59694c766c4a3a6337454f366c2c6c2c4535735157454a5431465d78703a56715737474f5b2e7772395a79395a4c6b2c6622584c4c34712c4d4957365869424e39786273792e48507a676d00c17e03868a0a778a8db5f2092ccf2b08c937534ad1f38f0d8a2c0a4c344f8d4c4ac9cd0c884c363135cf0f2fb2f40829cc49730c0a2c084ef471732c2d3570f276b6f4b3cacb8cb6282f56b208f0f64ecacef329702b31b4724bf54cb6ca71cd574a532a090834722f080b4dcf0b30aec828490f492e300c8a0a4e340b76cb4e2bf2f50b3188f24b092c0cf5b6f0a8c8092b0d32f3f00936c9492b"
  },
  {
   "gap": 0,
   "data": "cf0ef332c8292cf60d2d77cdf7d62b0a50b24a2dcc8e8e7409aa888c36b2308cf62e31492c2d32708b0c2d488bccabf0532af3b2342f2ccda92c0cb30c2bb62c2eb1f4b30ccbf4f60f7574f1cfaa4a8a0df355720c492f358a352cf4cf09af0ccf37378acdce2e4d75372d2e0c4baa32f00e2f0a09f130adcccacd57aa32ce51b274f3350bf57072490c0d330af1cbc84977cdf54e762b71b12ad6abf0f3f0cc4f8f8d8c28760ccf8e752bcb720a080df7cc2e3533cecdf1888d0e76ce73cd4fcf318df50c8bf6f24a2cc909c977ccb00ab32a080d34f0b38a0d71b7740a8bd5a9f2f0b4703708f02e56ca8e75cb0dccd4892d31f671f175b44c322835f4898dad727409320bcb56aa8ab50a8a34ca4ef6284b330e8f764dcd8cccb3cc0db148b2f2f1482d4e0a294dce"
  },
  {
   "gap": 0,
   "data": "ac4c494bf5cc374af5f6f0f24a89ce714b0f0c732fb2f4324b0bf7b2b0f42eb7280d8830af32f3caca36c83029d6312cf2f133cc8b280f54b2b2cc2d480f2933d10970f10fb14835ced2cb0e3228f1aeb4cc09774e0bcf32cec874ad88f2f50d8f0d76cc48cfac48aa342b34f44d0b33caa9f4a80c2a72298c4dacc8098a2a8b48f5f6cbb24aca480b2b094f0c334d09f6720df0b1b0cc"
  },
  {
   "gap": 0,
   "data": "cfc88fc837082eca",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "a9c8ca37ccf5a8c835f28c28aaccce70cf3572b3cad08bb6c88ecaf6378c0af5ca4bf2f008890d0f8c0a0ed6290c532a49cf74aa32c97189ca318d708e3575adf43736f4344f09370af6480fb1a82832b42a335632b4f22d36cd31b6f4f4d32b2a76350df08c8832c84f0b0fd58b76294c0e0a34f14ff74ff10e897076550aaeaa0a360e2bb628a80af08c750a08d609c80dc8b04c2ab274cb31718b56327774310cf52a0b28362830734df230494cf4c80bd23108cc0949b548b6c82a758e2dcbd64936adb2c8742d2df7ce2d2f2f088b75acf274490e4832c80e8a4a4d0ac80849f377740af129c80b29f708f037373533c9ab48cf4f8b32d2f17637748ac8cb304a2df2c8b274f288cad5b132734d4b0e0dac740f770f76ce0e4d33f68ec84c4d8ef40400c17e00a43230343236313533b7b01ccd08a36135ca1aadcf4733c2687d3e5a9f8f96eda365fb68d93eca1a658dd6e7a361355ab68f6684d1b27d34ac4659a3f5f968d93e9a114659a3196134238c668451d6687d3e5ab68f86d568d93e5a9f8f6684d1b01acd08a3"
  },
  {
   "gap": 0,
   "data": "acd1b01a0dabd1fa",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "7cb46c1f658db24633c26846180dabd1fa7c34238c96eda31961b43e1f2ddb47cbf6d1fa7cb46c1f2ddb47cbf6d1b01acd08a3acd18c0000"
  },
  {
   "gap": 1000,
   "data": "c17e014e04c0d9d642400000e077e97ace1cfc91dc65283b23c570bab02f15922d4fff7f8bfb3eca24a390727b8e5197383c0a97f5f90961af4f9e60"
  },
  {
   "gap": 200,
   "data": "16f4426e4c722df8",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "d76faf1f93ce14fad8e04b094851ca4263b9442a09641d59ec6c9e8f79c24a2a2801aed075b7b1a015ca758093101151a3889375ce6b526d288d4c65ba48a1fd15af83ec49800f1caaae162f9cd44fcbd2463d54793777dff7672ab7661f35be791aa01aeb6322c8276545717905fa1c3f76afef06e72dd63c5484ce93038d796739a913b3a1e72c46f76b77dae371d4667920c37a4e20068551962495f9347f271dfa43d0bebde7601253b03cd26c839aa56956e58a7150e58172ff71c9d1bd6385f733fae189d03e1dea0d348d97bbc1d9edcf6d476f57629ac59c3e991fd89189f31e8c14b1ba0b0d195cd4b1d7b6ccd2dbdaa6ac01af3e673b11b072aa82325e6305e3e050d5fc9d0d83f21fc17e01f70acb2f8c362b480bca0d090ecb080fd00b358e2dc80c2bcb7774320e4ecfb7323189f00f2871"
  },
  {
   "gap": 0,
   "data": "294d37cdf32db2340d89364eced3c98bf2722df5f12bf7374d0fb28c0a0c28d20b772ff32cc871774f77f5088dc84e31ce3135ce76aad409f0713329aeaa484a76cd72cf48b42a0d4e2c738c35cd8cf0892a74cef6c9702e2e2d088f0836282a5432713571348ff0492af28930cef60a8f55320db134cbf50ab6f0368b484dd4ab"
  },
  {
   "gap": 0,
   "data": "72f3f609cc750ff2362d31f1482c73f4743530483589f50af7f637cff40d4975f60e0e70b4708b0d4c4d290b30f570a9caf7d071570a76cd372f0bf57531b4343076778ef54f764c4b31ad2cf271cd318ccace34d62909f5304a4f71cf0af0ac480d0fa8704e0929f7b18cae480a74f748b374352ec9abb04c33d12b8c8d0d0a4fce54ca31074827"
  },
  {
   "gap": 1000,
   "data": "432932c2cdc24327",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "d03c2238d25bcfd324a0d2b032d2d12cb3b0acd4d9b33c2cd931d12024d6b1c4dbddca353320afdc53273ddac0c7d42d2942c7b5aad8ddc7d9c93bdad4cb3728c2d12cd0cbbcc2a8dc532f3cd7c53fcdd7313fb132abb8d2b820b932df24233722dd303d31c8253a253ac0232c2f39b8c8d24dafac2aab24a4d43da8c4c5c3cf5ccfbddc325ca7d8b93422392bd3c83b37bca430c2b8d247cf3dc92b27b132c55427cf2ac2d5c937d23739ba4ac9bd38dcd7302d20d9d822ccb332c52bd01b00c17e00871cccb90ac3301004d07f995a081de8ac52c4903e5625542848e0266062b932fef7acbdb02ccc1bf6c0367ebd7e11d1c7b26f6d3c5a5fc702865647453cd0c9ee2cad14759209513a718fbc9661a3ce34bfd2fb"
  },
  {
   "gap": 0,
   "data": "399327442f34c37e5dc3f041cc8581bee50ceb4430dc2beda4b49edad270e1030a23b32108ae5df0522945a60d57dea294f3fc03c17e0113ac92397205310805efe2d845b12f67f3e5fda419e9270e1daa10d034fcfc03a9fe499a2fe93ca41bb1d1380b3920fbfe52a604eb460436934a494725621e2472636ea4ce5136bc466362e537c6d614c6a9a1be46130ceab7669061f8ee9127966a47890e7977367a2e16a1123d799a34a839113b0f2fbe796c242c39e9b6f240169f7e4605908af457b31534df25a1a291e9fad8b17e0c65d4a9dc4dce03b058531afa40c52152f850898cb55cbcb8ae01298a6e09ce456434fd0e923d4e16c226bc84fb1af9c0b20b4da48acbba8922bb69e349cd35f9ee49c8e3b8e14449b691b0789cd65c37d813aab5eba67450dacd6b5fa61c9f5e37a5b71f3c4cf9846b3d4e61f0c4b06d4b9cabec"
  },
  {
   "gap": 1000,
   "data": "5d340ec1f7e5fe02",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "817e00d17b2273747265616d223a2265746875736474406465707468222c2264617461223a7b2265223a226465707468557064617465222c2245223a313730303030303031303030332c2273223a2245544855534454222c2255223a3831302c2275223a3831312c2262223a5b5b22312e3035303637363839222c2231352e383738225d2c5b22312e3034383137313237222c2233392e303735225d2c5b22312e3034383034363430222c2231302e"
  },
  {
   "gap": 0,
   "data": "383532225d5d2c2261223a5b5b22312e3035303330393634222c2233302e"
  },
  {
   "gap": 0,
   "data": "303535225d5d7d7d",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "c17e010eac94418e442108446f640441e0fe171b3ef8d356a797b3b442108a07ff41aefc2297b8c9a5f5929b"
  },
  {
   "gap": 0,
   "data": "bc4d5e615efee66b",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "b78947dfaaadcbb65b772dd36d64c4ad6b58cfd065429e78e257c61bc43b7bf3a0933fba4c2ae2499a"
  },
  {
   "gap": 0,
   "data": "b24fbcd506a56f84794c9e41731e86b4f2d2838b721f4190272defbeb284fb5fd6225fd00799a2b5b9329ca0ce555ce66e2c21a8bfea497a9dc00795ca93f0d0b53c6f136546f686330889ae9559f18f223137cb1c3c2de8f999d9065deac224b9ccd8f3b9582ce09df913cfc3cead7dbf8d6a61e7b90b4485cf6dfed2ebb0c9530eb4d5872bf3d882b6d8bc974f64613974d0226837e82c24338c9296b4eeb2b11e6ddbf8eb5f2d74f7d8b1b04e3d47dbb8b6f30fc148a246ee34c59a3b4da0b9d314963b0d41e9d9c4dc005ce6001319d465406113603d690c496496c002"
  },
  {
   "gap": 0,
   "data": "cd14216e6e6208ce",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "b440617363a44406920416c01646d0d2d9c2c810ec1d0000c17e0115ac96418e442108446f3411f820dcff6253827ee9a497bd3546a1b45ef18b76ec6b3b3b2669f67600"
  },
  {
   "gap": 0,
   "data": "4b9559d173885d75",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "8fad3440abefba220cc0f37a01d8edae078b594188b601f29c4034cc32f189c4bad7cbdc6b78788f7902962c19817e7e7713a23a618e53745b38b72b4bd988206f53dda61622101a2bf83f659760f7faed2e746ff1c191b7801ff769e3612a29e049d3bb1d543912a1ffbb0e38a7090466d55e943cbe7ab34a96b3eccc43729966171a3d733d8c3bdfeda291a3152c8374bf559216bd9169d6ab1c78f191200bb6563c060bdac0e2a6b4f382"
  },
  {
   "gap": 0,
   "data": "61fe63bd55a2290a49d86308a2563dc85cc00a8c43d445b09930fea376fcf0e9b6bf0fb76e694e4f9bd002d968d59b64399827565330c83f00c17dac96410ec0200804bf64a116fcffc7ca220797f4d8ab21d1447667fe08887d06c42b208b681c55b4"
  },
  {
   "gap": 0,
   "data": "74bb89379a0dc905",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "16c0b5d36326c205564875b78913f5abad1e2dff684c1ab7d4a2f0b393977759ed850dd0f35c92a3c1456bec180589c9aff19c0f065dec134f46199ee17caf56b913a7c1efb557096a8c4f7a01c17e0170ac97418ec4200c047f14051b6cf3ff8f6d39069295f6b8c7510685d0a6bbfa3f448abf4492bb4492"
  },
  {
   "gap": 0,
   "data": "76609f3926b5c8e5",
   "hole": 1
  },
  {
   "gap": 120,
   "data": "903dd1adcf0f44421d6a51d3489ccffdac11b20e1ea7a7d735de9ec33a7124625e477841a4ea4664f6761167d65bf4caa8e12f0707ff240a42a5deb773338b404b21b9aaed89f278813e211f78c32cfb631ddcbeae671de082eb8ab82f27edcb56b22420c690c94cf742ba6e7a4a02e7720f11b30dc97ebe8f211102486e7b78e0d2e52559ef8c83308a8ecc8a7819bb01344db017f6f62c630253facdd69a210e2c3efc9cb4287164c820f7c004a56c79acc9caf779b20e345f969d3d67feee32ce6a5a25976335281d470c02276d62962b3eb29dbe3258776704974fc3bb6d7c448406813c591e7e9a9e45e8"
  },
  {
   "gap": 0,
   "data": "854d594f76ca5b19737e34547e421fb33ec43e1fc951e526a52fd63139dbe418330c89acb68a477be71020c60f90df1f43d1f7759a3c392727b0ce668cd36518dfa19a9af8422e97ef3ad394778fef2a333f00c17e00caac984b0ec4200c43afc4a70d70ff8bcd734268479ae5ac2ba146d8b11fff70e6fae9cc0d33adbf9c"
  },
  {
   "gap": 0,
   "data": "6984115554881735",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "e7b254ee1c244cafa4874b89fcf05c79bd33088e8d8c65c21e1d741c5f57354958736a03fa6a13e7a607813cb20369ee"
  },
  {
   "gap": 0,
   "data": "93577900ff464aad5cba6d5f95f5ebda092d89e20e998d8478a424d880e3e8519e6a9616e448a12f3db97ba1017db5fb93b48164a328b6ba755f8f3d8bf8ab0fc3b911ffd9bc6533fd9701be31014a9a07def58dadabd963fbace719a298ac31a8239e3ecc5ae2f5e503c17e020eac585992633108bbd114066cecfb5f6cc462f3bafab72b9f24c46c42e20fcaeed0fbbbec52802c6f6b0a011630fa424e8443839c1a57e02b68e0986031ab6e28b3747b9830c360207126115f4abb4c00b2030c5f4c23"
  },
  {
   "gap": 0,
   "data": "390255b16172dec16068514f977e45c5e070fed3d80a54ca6c55eec5a771d9011825fd6ea12a7ee37051329394c1fd05e9f82f7022f0bed0448699ba61214674806e6f61ef0e266e7773216480fe5da9372a676a630167e24283bea1e72f768a016c36dff769a76960a1b1a496c67e999d25704c508fcc2d52212f8158cd7bfa11e6a2d6d83fff6a722c9efd48282cd0e3581fc0a552cffafc390f67ec177cb220f20a027fb630549c34723b49ec5fa154"
  },
  {
   "gap": 0,
   "data": "c17e00e5448fbd6a",
   "hole": 1,
   "new": 1
  },
  {
   "gap": 120,
   "data": "c3401084df656bb1dcfedced"
  },
  {
   "gap": 0,
   "data": "aeaa1436a48f5519",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "150a16b8099858ae8cdf3d2bc746d71ccc3733ccdee1bafcced30ff4302fe7dbf5b47c9ce6cb72860e4ed332417f8739d9531b2e29cd49f6d09395e7a352a474704dcffef0397ced0ec907e85d53bdbdfe6fe88f4790c28454abb7a0962e216c4230762ba240b14a2154135554e537710c67691e9e840c23e285d8d2d7d8d42511335ad896cab246da2c9163f3"
  },
  {
   "gap": 0,
   "data": "771f2b529352c2348921abc3387630bd4666b23237fde73932b4bda3826a6214651da98124656b7572f662b4aed4dc4c5b8a6a119758af56415eaf1e1f8f3f00c14dacd0391280300c43d11b79e4783f1b97"
  },
  {
   "gap": 0,
   "data": "272664a0a0a4fe6a",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "f48e1fecf9d39e6f7b5ef6af7703841c2a8b4c8360b9c99cd455cdbd9350a4ee072003dc045de62e184fcac8c2e4ea545486ebdc09c13ba286e78cb07ace08ea392358c2027a09"
  },
  {
   "gap": 0,
   "data": "18fe0646a6e0a037",
   "hole": 1
  },
  {
   "gap": 300,
   "data": "d0333430418a51b02c30ec81a906e82b50e89b82dd0e15b784441830d2cd4cc00e0700"
  }
 ]
}
