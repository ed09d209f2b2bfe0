{
 "generator": "tests/cases/gen_hole_cases.py",
 "level": "feed_merger",
 "run": "book_holes",
 "streams": [
  [
   {
    "gap": 200,
    "data": "c17e031daa562a2e294a4dcc55b2524a",
    "new": 1
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030343136303633d6512a56b252720e730a098a54d2510a55b232343030d4512a55b232343030d5514a52b28a8e56323334d433b0b4343437b03055d2513234d633b1b4508ad58956323334d2333437b334b134b654d2513231d3333234528ad58956323334d433b630313037323154d2513232d5b3b034568ad58956323334d4333630b5b430323755d2513234d0b334b3548ad58956323334d0b33430323534b13051d2513231d1b33036518ad58956323334d433b7b430b63034b554d2513234d2333132538ad58956323334d0b33032b73432313155d2513232d4b33034568ad58956323334d233b73030313030b154d25132b4d0333435508ad58956323334d43336303536b330b054d25132b2d4333734518ad58956323334d433b33436313233b654d2513231d4b33036568ad58956323334d6333034",
    "beat_gap": 15
   },
   {
    "gap": 15,
    "data": "b4b430353054d2513236d4333332528ad58956323334d433"
   },
   {
    "gap": 0,
    "data": "3332323531363452",
    "hole": 1
   },
   {
    "gap": 150,
    "data": "d25132d7333735558ad58956323334d2333337b63431313353d25132b2d4b330b3508ad58956323334d63332b03034b234b450d2513234d2333432578ad58956323334d4b33436b73036343551d2513232d5333337578ad58956323334d43333b53037b7303151d2513234d333b330548ad58956323334d4333533b73433b43052d2513234d133b534528ad58956323334d4333530303233363656d2513236d3333337548ad58956323334d233353536b434373156d2513234d3b33035518ad58956323334d6333037323633b03454d2513236d4333632508ad5194d06a3c96034198c2683d164309a0ce0c90077bd88bb6d80bb8ac15d95e16e4fe0aee771b74170d7f3b8ab4cdcd52cee5610ee2600eeb60eeeea1c779b0a77830277bb0577458fbb5587bbb585bbed86bbed86bbed86bb8d88bb2588bb2588bbe984bbb985bbc589bbc519ad646668a8676c616e626c6061a6a4a364a8676060a0141baba394a864151dad646668a4676162616669646eaca4a364a4676060a0141b5b5b0b00",
    "beat_gap": 15
   },
   {
    "gap": 2450,
    "data": "c17e0300aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030b430b534b630d0512a56b252720e730a098a54d2510a55b232343030d3512a55b2323430b0d0514a52b28a8e56323334d63334343234b2b0b054d2513234d2333235528ad58956323334d033b734303130b03053d25132b4d0333632558ad58956323334d4333032303034303450d2513232d0333535518ad58956323334d433b230343231333253d2513234d03333b1508ad58956323334d2333636333437b33053d25132d033b734568ad58956323334d43335303035b1343556d2513232d0b330b3548ad58956323334d0b334b6343531363157d25132b4d0333533518ad58956323334d233b734333430333556d25132b6d0333633558ad58956323334d6333035313037303550d25132d2b334b6548ad58956323334d633b43035b134b43051d251b2d4333636568ad58956323334d433b2303030b0b0b450d2513236d2b33431528ad58956323334d2333630333134b43053d2513236d0b33432548ad58956323334d2333232303233b63054d2513231d133b030558ad58956323334d4333230373134343451d25132d7b334b3508ad58956323334d23333363233b1343750d2513232d6333033518ad58956323334d4333035b7b434343653d2513234d6333135578ad58956323334d233b33032303636b250d25132b4d4b330b6508ad58956323334d4b334343631b534b050d2513236d5333734548ad58956323334d4333234353333303656d2513236d03334b2548ad58956323334d4333133333732333150d2513236d5333333538ad5c1",
    "beat_gap": 12
   },
   {
    "gap": 12,
    "data": "1d05b82307771ac09d3a70471beea8c6ed53dc9180dba7b8"
   },
   {
    "gap": 0,
    "data": "9314ee58c01d6eb8",
    "hole": 1
   },
   {
    "gap": 120,
    "data": "932eee1c823b7e702777dc290477e6c19d47712778dcc91a7729813b93e0ccf1b8730fee2207772ec59dac71e76cdc793e5ac9ccd040cfc4dcdcc0c8d4c04c4947c950cfc0c040293656472951c92a3a5ac9ccd058cfccccc0c8c2ccc8584947c948cfc0c0402936b6b61600",
    "beat_gap": 12
   },
   {
    "gap": 1585,
    "data": "c17e0367aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2dcb2f2d292e29aa7448492d28c950d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b2323437303030303437b5303636d6512a56b252720df30f0d090e098a54d2510a55b232323030d4512a55b232323030d1514a52b28a8e56323334d4333430b7b430303253d25132d4333030568ad58956323334d23333b2303432343752d25132d5333234518ad58956323334d2333632b7b434313652d2513231d633b734558ad58956323334d4333430313037373153d2513231d333b734528ad58956323334d0b33035303137323155d2513232d4b33436508ad58956323334d4333332343635b2b050d2513234d133b730518ad58956323334d0b33437b0b430363451d25132b2d0333635568ad58956323334d233b330363337313654d2513232d0333232568ad58956323334d43336b03031b2303350d2513234d2b33434548ad58956323334d2b33031343237333750d2513231d7b3b434578ad58956323334d033b73431b730b63051d2513234d6333436538ad58956323334d433333432313530b054d25132b4d0333432578ad58956323334d4333032353530b23051d2513231d13336b2548ad58956323334d4333336b3303135b254d25132b4d4b3b0b4548ad58956323334d2333734333635b0b050d25132d2333534538ad58956323334d43335373336b4343356d25132b6d4333736508ad58956323334d0b3b03430b23437b354d25132d7333036558ad58956323334d233313733363633b050d2513231d0333032568ad58956323334d23333363232b1303752d25132b4d433",
    "beat_gap": 12
   },
   {
    "gap": 12,
    "data": "3435548ad5895632",
    "hole": 1
   },
   {
    "gap": 120,
    "data": "3334d233303632333532b554d2513236d7333732558ad58956323334d43333303235b630b354d2513231d03331b5548ad58956323334d233b534b03434323454d25132d1b33033568ad58956323334d2333432353631373456d25132b6d0333232538ad58956323334d0b3b030b6303237b450d25132d7333436558ad5c11d03b8431377ace14e03b8d30d4ea7e18e4edc490d77ace18c68dce91677ace18e4fdcc906775ac79da2714728ce120277b2c19d0970a60edc9900776ec79dd770e74fdca517ee12027762c79d75719703d14a6686067a261616c68626a6e64a3a4a867a0606064ab1b13a4a894a56d1d14a6686c67a66e6066626e626164a3a4a467a0606064ab1b1b5b50000",
    "beat_gap": 12
   },
   {
    "gap": 1200,
    "data": "c17e0304aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030343032353131d2512a56b252720e730a098a54d2510a55b232343034d4512a55b232343034d1514a52b28a8e56323334d2333137353331373553d25132b1d4333533548ad58956323334d43336b03437b3343451d2513232d4b33434538ad58956323334d4333431b03034363250d25132b4d03331b2508ad58956323334d43336b03034b130b454d2513234d4333131528ad58956323334d2333433333435313151d2513236d0b33436538ad58956323334d4333037363431b23451d2513234d53331b2548ad58956323334d433b1343235b2343657d251",
    "beat_gap": 12
   },
   {
    "gap": 12,
    "data": "3234d033b634568ad58956323334d2b33437313336303656"
   },
   {
    "gap": 0,
    "data": "d2513231d6b330b5",
    "hole": 1
   },
   {
    "gap": 120,
    "data": "508ad58956323334d2333332313737303351d2513234d43330b6508ad58956323334d433b0b03435b6343555d2513231d6b33032508ad58956323334d0b33434b730b334b654d25132b2d4b33035548ad58956323334d2b33030363731303053d2513231d23335b3508ad58956323334d4b33431353734303352d2513232d333b330538ad58956323334d0b3b4b4303130b63054d2513234d03333b0548ad58956323334d433b634313730343354d2513234d3333633508ad58956323334d2333737b430b4343157d2513236d6333234528ad58956323334d4b330b2343236313157d25132b4d4b334b5508ad58956323334d233373333303635b350d2513231d033b630558ad58956323334d23334b7303334333452d2513236d333b434578ad58956323334d2333236323132b13451d2513236d2333034558ad5c1ed1fdcb1803b0c70871b6effe04e55b8e314776ce34e21b8d335eeb0c69de271a703dce90d777ac31d73b8e31477dac19d4f71a75edc291e770ec69d1770e760dc291e7779803b6fe3ce73b8cb03dca558b49299a1819ea58191b9a1a9b991928e92a19e818181526cac8e52a2925574b49299a1919e9981818591b1a9b1928e92919e818181526c6c6d2d00",
    "beat_gap": 12
   },
   {
    "gap": 3431,
    "data": "c17e0299aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b23234373030303034b630b43036d3512a56b252720e730a098a54d2510a55b2323430b0d4512a55b232343034d0514a52b28a8e56323334d4b33037363437b53056d25132d2333033568ad58956323334d4333237333337373754d2513234d0b3b030518ad58956323334d2b3303130b434333651d2513234d4b33431518ad58956323334d0b33433333330323053d2513236d2333335518ad58956323334d2333535333531373457d2513234d2333735518ad58956323334d233b63432b530313755d2513234d2b3b034538ad58956323334d233b13033313232b354d2513231d233b234558ad58956323334d233b630373433313453d2513231d5333636528ad58956323334d4b330b6343033303452d25132d5b33031518ad58956323334d4333137343634353351d2513232d1333630558ad58956323334d4333532353630363051d2513232d5333335578ad58956323334d43336303235b2303756d2513236d4333636558ad58956323334d633b4b0b034b2343156d2513236d7333736518ad58956323334d4b3343035b3b4b03455d2513232d1b33034568ad58956323334d2333735b33436303550d25132b1d0333432528ad58956323334d4b330303433b5343155d25132b1d4333335518ad5c12d833bd870070e6e7b704702ee48c0ed1fdc618d3be9e00e03dcc90d77b8e18e1fdc31873b85e08e39dca90a777ac39d7670a710dc091e77eac599b3712778dcf9177726c19d17716739dcf91767fe8d56323334d4333530333131303651d25132d4333030508a8dd5514a54b28a8e56323334d6333435b43030313254d25132d2333030508a8dadad0500",
    "beat_gap": 12
   },
   {
    "gap": 1200,
    "data": "c17e01f8aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b23234373030303034b7b0303134d2512a56b252720e730a098a54d2510a55b232343034d5512a55b232343034d5514a52b28a8e56323334d633b4b034b030b33053d25132b2d0b33434558ad58956323334d2b3b034323530373454d2513234d533b634528ad58956323334d4b330b4b0b03030b654d2513232d7333537528ad58956323334d4b3343630b134b6b054d2513234d233b434538ad58956323334d4b334323534b3303352d2513236d0333033568ad58956323334d0b3343135b034313057d2513236d4b33432538ad58956323334d2b33431363736313251d2513234d4b33036548ad58956323334d233b334353433373656d2513234d6333432518ad58956323334d2b3b430313236313657d25132b2d0333534568ad58956323334d2333430b2b430313550d25132b1d4b33437538ad58956323334d4333231313537313057d2513234d0333530568ad58956323334d2333232b63032b33457d25132b2d0333031518ad5c11d6eb84dc31dd6b8c30db7db708735ee38c51d73d14a6686867a0606c6c6e62616864a3a4a867a0606064ab1b13a4a894a56d1d1",
    "beat_gap": 12
   },
   {
    "gap": 12,
    "data": "4a6686c67aa696966616c646e64a3a4a467a0606064ab1b1"
   },
   {
    "gap": 0,
    "data": "b5b50000",
    "hole": 1
   },
   {
    "gap": 60,
    "data": "890d31373030303031313939343330"
   },
   {
    "gap": 1202,
    "data": "c17e02c4aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2dcb2f2d292e29aa7448492d28c950d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030b43037333436d3512a56b252720df30f0d090e098a54d2510a55b232323030d5512a55b232323030d3514a52b28a8e56323334d433b434333735323453d25132b4d4333331538ad58956323334d6333234b23433b33051d251b2d0333732578ad58956323334d23334b1303033303452d25132d13333b7508ad58956323334d0b33031303132303250d2513236d333b430528ad58956323334d23335b5303431b2b050d251b2d4b33436578ad58956323334d23331b2343432323656d25132d533b4b0548ad58956323334d433b134343230373352d2513232d6333537568ad58956323334d4333534343336b63054d2513232d5333135548ad58956323334d4333434323331333750d2513236d5333631538ad58956323334d233b1343436b6b0b454d25132d133b730528ad58956323334d4333730333535b63456d25132d63337b1548ad58956323334d2333635313233333051d2513236d333b530548ad58956323334d433373133373330b050d25132d2333331568ad58956323334d233b23031b334b33451d2513236d333b030568ad58956323334d2b33031b13032303257d2513231d2b33432568ad58956323334d233b6b430b330373551d2513231d6333031548ad58956323334d4333236b43030343657d25132d4b33033548ad58956323334d23337b0343430b73457d25132d7333530518ad58956323334d433b630363634323655d25132b6d0b33434578ad58956323334d633343531b5b4303554d2513234d2333237548ad5c1e97f9c018333f6715b8f33f671c63eee00c31dc7b8831277c0442b99191ae8195858989b191b592ae92819ea19181828c5c6ea28252a5945472b99191ae9599a581a9b1b199929e92819e919181828c5c6d6d60200",
    "beat_gap": 12
   }
  ],
  [
   {
    "gap": 1400,
    "data": "c17e031daa562a2e294a4dcc55b2524a",
    "new": 1
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030343136303633d6512a56b252720e730a098a54d2510a55b232343030d4512a55b232343030d5514a52b28a8e56323334d433b0b4343437b03055d2513234d633b1b4508ad58956323334d2333437b334b134b654d2513231d3333234528ad58956323334d433b630313037323154d2513232d5b3b034568ad58956323334d4333630b5b430323755d2513234d0b334b3548ad58956323334d0b33430323534b13051d2513231d1b33036518ad58956323334d433b7b430b63034b554d2513234d2333132538ad58956323334d0b33032b73432313155d2513232d4b33034568ad58956323334d233b73030313030b154d25132b4d0333435508ad58956323334d43336303536b330b054d25132b2d4333734518ad58956323334d433b33436313233b654d2513231d4b33036568ad58956323334d6333034b4b430353054d2513236d4333332528ad58956323334d4333332323531363452d25132d7333735558ad58956323334d2333337b63431313353d25132b2d4b330b3508ad58956323334d63332b03034b234b450d2513234d2333432578ad58956323334d4b33436b73036343551d2513232d5333337578ad58956323334d43333b53037b7303151d2513234d333b330548ad58956323334d4333533b73433b43052d2513234d133b534528ad58956323334d4333530303233363656d2513236d3333337548ad58956323334d233353536b434373156d2513234d3b33035518ad58956323334d63330",
    "beat_gap": 15
   },
   {
    "gap": 15,
    "data": "37323633b03454d2513236d4333632508ad5194d06a3c960"
   },
   {
    "gap": 0,
    "data": "34198c2683d16430",
    "hole": 1
   },
   {
    "gap": 200,
    "data": "9a0ce0c90077bd88bb6d80bb8ac15d95e16e4fe0aee771b74170d7f3b8ab4cdcd52cee5610ee2600eeb60eeeea1c779b0a77830277bb0577458fbb5587bbb585bbed86bbed86bbed86bb8d88bb2588bb2588bbe984bbb985bbc589bbc519ad646668a8676c616e626c6061a6a4a364a8676060a0141baba394a864151dad646668a4676162616669646eaca4a364a4676060a0141b5b5b0b00",
    "beat_gap": 15
   },
   {
    "gap": 1436,
    "data": "c17e0367aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2dcb2f2d292e29aa7448492d28c950d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b2323437303030303437b5303636d6512a56b252720df30f0d090e098a54d2510a55b232323030d4512a55b232323030d1514a52b28a8e56323334d4333430b7b430303253d25132d4333030568ad58956323334d23333b2303432343752d25132d5333234518ad58956323334d2333632b7b434313652d2513231d633b734558ad58956323334d4333430313037373153d2513231d333b734528ad58956323334d0b33035303137323155d2513232d4b33436508ad58956323334d4333332343635b2b050d2513234d133b730518ad58956323334d0b33437b0b430363451d25132b2d0333635568ad58956323334d233b330363337313654d2513232d0333232568ad58956323334d43336b03031b2303350d2513234d2b33434548ad58956323334d2b33031343237333750d2513231d7b3b434578ad58956323334d033b73431b730b63051d2513234d6333436538ad58956323334d433333432313530b054d25132b4d0333432578ad58956323334d4333032353530b23051d2513231d13336b2548ad58956323334d4333336b3303135b254d25132b4d4b3b0b4548ad58956323334d23337343336",
    "beat_gap": 12
   },
   {
    "gap": 12,
    "data": "35b0b050d25132d2333534538ad58956323334d433353733"
   },
   {
    "gap": 0,
    "data": "36b4343356d25132",
    "hole": 1
   },
   {
    "gap": 100,
    "data": "b6d4333736508ad58956323334d0b3b03430b23437b354d25132d7333036558ad58956323334d233313733363633b050d2513231d0333032568ad58956323334d23333363232b1303752d25132b4d4333435548ad58956323334d233303632333532b554d2513236d7333732558ad58956323334d43333303235b630b354d2513231d03331b5548ad58956323334d233b534b03434323454d25132d1b33033568ad58956323334d2333432353631373456d25132b6d0333232538ad58956323334d0b3b030b6303237b450d25132d7333436558ad5c11d03b8431377ace14e03b8d30d4ea7e18e4edc490d77ace18c68dce91677ace18e4fdcc906775ac79da2714728ce120277b2c19d0970a60edc9900776ec79dd770e74fdca517ee12027762c79d75719703d14a6686067a261616c68626a6e64a3a4a867a0606064ab1b13a4a894a56d1d14a6686c67a66e6066626e626164a3a4a467a0606064ab1b1b5b50000",
    "beat_gap": 12
   },
   {
    "gap": 1200,
    "data": "c17e0300aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030b430b534b630d0512a56b252720e730a098a54d2510a55b232343030d3512a55b2323430b0d0514a52b28a8e56323334d63334343234b2b0b054d2513234d2333235528ad58956323334d033b734303130b03053d25132b4d0333632558ad58956323334d4333032303034303450d2513232d0333535518ad58956323334d433b230343231333253d2513234d03333b1508ad58956323334d2333636333437b33053d25132d033b734568ad58956323334d43335303035b1343556d2513232d0b330b3548ad58956323334d0b334b6343531363157d25132b4d0333533518ad58956323334d233b734333430333556d25132b6d0333633558ad58956323334d6333035313037303550d25132d2b334b6548ad58956323334d633b43035b134b43051d251b2d4333636568ad58956323334d433b2303030b0b0b450d2513236d2b33431528ad58956323334d2333630333134b43053d2513236d0b33432548ad58956323334d2333232303233b63054d2513231d133b030558ad58956323334d4333230373134343451d25132d7b334b3508ad58956323334d23333363233b1343750d2513232d6333033518ad58956323334d4333035b7b434343653d2513234d6333135578ad58956323334d233b33032303636b250d25132b4d4b330b6508ad58956323334d4b334343631b534b050d2513236d5333734548ad58956323334d4333234353333303656d2513236d03334b2548ad58956323334d4333133333732333150d2513236d5333333538ad5c11d05b82307771ac09d3a70471beea8c6ed53dc9180dba7b89314ee58c01d6eb8932eee1c823b7e702777dc290477e6c19d47712778dcc91a7729813b93e0ccf1b8730fee2207772ec59dac71e76cdc793e5ac9ccd040cfc4dcdcc0c8d4c04c4947c950cfc0c040293656472951c92a3a5ac9ccd058cfccccc0c8c2ccc8584947c948cfc0c0402936b6b61600",
    "beat_gap": 12
   },
   {
    "gap": 2677,
    "data": "c17e0299aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b23234373030303034b630b43036d3512a56b252720e730a098a54d2510a55b2323430b0d4512a55b232343034d0514a52b28a8e56323334d4b33037363437b53056d25132d2333033568ad58956323334d4333237333337373754d2513234d0b3b030518ad58956323334d2b3303130b434333651d2513234d4b33431518ad58956323334d0b33433333330323053d2513236d2333335518ad58956323334d2333535333531373457d2513234d23337",
    "beat_gap": 12
   },
   {
    "gap": 12,
    "data": "35518ad58956323334d233b63432b530313755d2513234d2"
   },
   {
    "gap": 0,
    "data": "b3b034538ad58956",
    "hole": 1
   },
   {
    "gap": 120,
    "data": "323334d233b13033313232b354d2513231d233b234558ad58956323334d233b630373433313453d2513231d5333636528ad58956323334d4b330b6343033303452d25132d5b33031518ad58956323334d4333137343634353351d2513232d1333630558ad58956323334d4333532353630363051d2513232d5333335578ad58956323334d43336303235b2303756d2513236d4333636558ad58956323334d633b4b0b034b2343156d2513236d7333736518ad58956323334d4b3343035b3b4b03455d2513232d1b33034568ad58956323334d2333735b33436303550d25132b1d0333432528ad58956323334d4b330303433b5343155d25132b1d4333335518ad5c12d833bd870070e6e7b704702ee48c0ed1fdc618d3be9e00e03dcc90d77b8e18e1fdc31873b85e08e39dca90a777ac39d7670a710dc091e77eac599b3712778dcf9177726c19d17716739dcf91767fe8d56323334d4333530333131303651d25132d4333030508a8dd5514a54b28a8e56323334d6333435b43030313254d25132d2333030508a8dadad0500",
    "beat_gap": 12
   },
   {
    "gap": 1200,
    "data": "c17e0304aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030343032353131d2512a56b252720e730a098a54d2510a55b232343034d4512a55b232343034d1514a52b28a8e56323334d2333137353331373553d25132b1d4333533548ad58956323334d43336b03437b3343451d2513232d4b33434538ad58956323334d4333431b03034363250d25132b4d03331b2508ad58956323334d43336b03034b130b454d2513234d4333131528ad58956323334d2333433333435313151d2513236d0b33436538ad58956323334d4333037363431b23451d2513234d53331b2548ad58956323334d433b1343235b2343657d2513234d033b634568ad58956323334d2b33437313336303656d2513231d6b330b5508ad58956323334d2333332313737303351d2513234d43330b6508ad58956323334d433b0b03435b6343555d2513231d6b33032508ad58956323334d0b33434b730b334b654d25132b2d4b33035548ad58956323334d2b33030363731303053d2513231d23335b3508ad58956323334d4b33431353734303352d2513232d333b330538ad58956323334d0b3b4b4303130b63054d2513234d03333b0548ad58956323334d433b634313730343354d2513234d3333633508ad58956323334d2333737b430b4343157d2513236d6333234528ad58956323334d4b330b2343236313157d25132b4d4b334b5508ad58956323334d233373333303635b350d2513231d033b630558ad58956323334d23334b7303334333452d2513236d333b434578ad58956323334d2333236323132b13451d2513236d2333034558ad5c1ed1fdcb1803b0c70871b6effe04e55b8e314776ce34e21b8d335eeb0c69de271a703dce90d777ac31d73b8e31477dac19d4f71a75edc291e770ec69d1770e760dc291e7779803b6fe3ce73b8cb03dca558b49299a1819ea58191b9a1a9b991928e92a19e818181526cac8e52a2925574b49299a1919e9981818591b1a9b1928e92919e818181526c6c6d2d00",
    "beat_gap": 12
   },
   {
    "gap": 1908,
    "data": "c17e02c4aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2dcb2f2d292e29aa7448492d28c950d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b232343730303030b43037333436d3512a56b252720df30f0d090e098a54d2510a55b232323030d5512a55b232323030d3514a52b28a8e56323334d433b434333735323453d25132b4d4333331538ad58956323334d6333234b23433b33051d251b2d0333732578ad58956323334d23334b1303033303452d25132d13333b7508ad58956323334d0b33031303132303250d2513236d333b430528ad58956323334d23335b5303431b2b050d251b2d4b33436578ad58956323334d23331b2343432323656d25132d533b4b0548ad58956323334d433b134343230373352d2513232d6333537568ad58956323334d4333534343336b63054d2513232d5333135548ad58956323334d4333434323331333750d2513236d5333631538ad58956323334d233b1343436b6b0b454d25132d133b730528ad58956323334d4333730333535b63456d25132d63337b1548ad58956323334d2333635313233333051d2513236d333b530548ad58956323334d433373133373330b050d25132d2333331568ad58956323334d233b23031b334b33451d2513236d333b030568ad58956323334d2b33031b13032303257d2513231d2b33432568ad58956323334d233b6b430b330373551d2513231d6333031548ad58956323334d4333236b43030343657d25132d4b33033548ad58956323334d23337b0343430b73457d25132d7333530518ad58956323334d433b630363634323655d25132b6d0b33434578ad58956323334d633343531b5b4303554d2513234d2333237548ad5c1e97f9c018333f6715b8f33f671c63eee00c31dc7b8831277c0442b99191ae8195858989b191b592ae92819ea19181828c5c6ea2825",
    "beat_gap": 12
   },
   {
    "gap": 12,
    "data": "2a5945472b99191ae9599a581a9b1b199929e92819e91918"
   },
   {
    "gap": 0,
    "data": "1828c5c6d6d60200",
    "hole": 1
   },
   {
    "gap": 60,
    "data": "890d31373030303031323634333831"
   },
   {
    "gap": 1200,
    "data": "c17e01f8aa562a2e294a4dcc55b2524a"
   },
   {
    "gap": 400,
    "data": "2e4b2a29aa7448492d28c970303430c82d56d2514a492c4954b2aa564a55b2524a492d28c9082d48492c4955d2517255b23234373030303034b7b0303134d2512a56b252720e730a098a54d2510a55b232343034d5512a55b232343034d5514a52b28a8e56323334d633b4b034b030b33053d25132b2d0b33434558ad58956323334d2b3b034323530373454d2513234d533b634528ad58956323334d4b330b4b0b03030b654d2513232d7333537528ad58956323334d4b3343630b134b6b054d2513234d233b434538ad58956323334d4b334323534b3303352d2513236d0333033568ad58956323334d0b3343135b034313057d2513236d4b33432538ad58956323334d2b33431363736313251d2513234d4b33036548ad58956323334d233b334353433373656d2513234d6333432518ad58956323334d2b3b430313236313657d25132b2d0333534568ad58956323334d2333430b2b430313550d25132b1d4b33437538ad58956323334d4333231313537313057d2513234d0333530568ad58956323334d2333232b63032b33457d25132b2d0333031518ad5c11d6eb84dc31dd6b8c30db7db708735ee38c51d73d14a6686867a0606c6c6e62616864a3a4a867a0606064ab1b13a4a894a56d1d14a6686c67aa696966616c646e64a3a4a467a0606064ab1b1b5b50000",
    "beat_gap": 12
   }
  ],
  [
   {
    "gap": 727,
    "data": "c17e0080aa562a2e294a4dcc55b2522a",
    "new": 1
   },
   {
    "gap": 400,
    "data": "cd4e2a497648492d28c970303430c82d56d2514a492c4954b2aa564a05ca8365420b8042a9401957252b437303203034343532b330d5512a06aa09f5760a7106ca862a591903a574944a618c2425abe8581d25a069d1d14ac60646a67a66a696068616161640e586467aa646e64ab1b1b5b50000",
    "beat_gap": 11
   },
   {
    "gap": 6,
    "data": "c139aa4638a82a2515e814d21d646e61"
   },
   {
    "gap": 400,
    "data": "6c6864067150948b6b8807c441263007011926680e32d0333030323130b63004aa3531d1b334b600bb0600",
    "beat_gap": 12
   },
   {
    "gap": 0,
    "data": "c14142724d61556a691119ae31353531"
   },
   {
    "gap": 400,
    "data": "373186b82630ca353408e21a23986b8ce0c1037586b1a5a991295091b1a59e99a521d019e88e34370305992150d612ec480000",
    "beat_gap": 11
   },
   {
    "gap": 3903,
    "data": "c12aa282232d8ccc0c8db13ad208e648"
   },
   {
    "gap": 400,
    "data": "331447029d6109762430e6cc8db138d2c408246baa67686606762400",
    "beat_gap": 15
   },
   {
    "gap": 1326,
    "data": "c12daaa63ca1595898199a98634b6866"
   },
   {
    "gap": 400,
    "data": "b084668ee648435350f232013ad2d0048b238d2d412169ae6769610a762400",
    "beat_gap": 16
   },
   {
    "gap": 123,
    "data": "c12ba242e23333323206452866e23385"
   },
   {
    "gap": 400,
    "data": "253e4b344702dd0172a4999ea10116471a81d3a4a1a99e810524240100",
    "beat_gap": 14
   },
   {
    "gap": 175,
    "data": "c11ca242480243cac8026b481ac142d2"
   },
   {
    "gap": 400,
    "data": "147b0e3130318506992124c80000",
    "beat_gap": 20
   },
   {
    "gap": 2599,
    "data": "c137a242e23331b1b430c09af8cc6189"
   },
   {
    "gap": 400,
    "data": "0f1eaf46e67a2686c0dc696a0c8a5823433d530be43003491b5918995b82939fa1a59e891924230300",
    "beat_gap": 12
   },
   {
    "gap": 686,
    "data": "c131a242cc1a5a98991a5b6289594303"
   },
   {
    "gap": 400,
    "data": "68cc82182819d9c2d20014b3a67a16261819d9d8d2d20414ef46067ae6964660470200",
    "beat_gap": 14
   },
   {
    "gap": 2560,
    "data": "c139a246cc9a581a9819608b590b68cc"
   },
   {
    "gap": 400,
    "data": "1a1ac11c092c854df40c4d81ea4d4dcc202e3131450e4da002033d23432360090f71aaa59eb129243c0100",
    "beat_gap": 12
   },
   {
    "gap": 1355,
    "data": "c139a242b49b5b1a028b6a6cd16e018d"
   },
   {
    "gap": 400,
    "data": "7644789a016b087333131343037350881a19eb014b0324979a018b432323504232076769605682244f0000",
    "beat_gap": 11
   },
   {
    "gap": 691,
    "data": "c133a242bc1b03b3b419b6eac410569d"
   },
   {
    "gap": 400,
    "data": "189a20254f635373433360910f5465a667606688963a8d4d2d2d2d8c8d209e308156330000",
    "beat_gap": 13
   },
   {
    "gap": 1364,
    "data": "c124a242c40323116831968837348645"
   },
   {
    "gap": 400,
    "data": "3c7a960605aa81b1a125a81a86646a034b13b07b0000",
    "beat_gap": 15
   }
  ],
  [
   {
    "gap": 150,
    "data": "c17e0089aa562a2e294a4dcc55b2522a",
    "new": 1
   },
   {
    "gap": 400,
    "data": "ac4a2d2d7248492d28c970303430c82d56d2514a492c4954b2aa564a05ca8365420b8042a9401957252b4373032030343535313731d6512a06aa098c720d0d02ca862a591901a574944a618c2425abe86825033d030323634b532353a022634b3d334b43a5d8581da54484ac8981b1b91950d6d010286b0994adad0500",
    "beat_gap": 11
   },
   {
    "gap": 1194,
    "data": "c13caa4638b2343ba924990c471a9a1a"
   },
   {
    "gap": 400,
    "data": "995998421c19eaed14e20c71a431cc91c67047c25d636c6064aa67666a6960686161017290919ea99139d8410000",
    "beat_gap": 13
   },
   {
    "gap": 104,
    "data": "c133427250554a2ad029a43bc8dcc2d8"
   },
   {
    "gap": 400,
    "data": "d0c80ce2a02817d7100f88834c600e02324cd01c040b1e0b43a05a13133d4b630bb06b0000",
    "beat_gap": 13
   },
   {
    "gap": 3764,
    "data": "c143a242f0004d3536b3c0163c66b0e0"
   },
   {
    "gap": 400,
    "data": "3187c5a19999a591b99ea9a1a1b99985b13150a191a59ea58111523c9a991b1a1be9991901c3cdd40014d326167a86160660c70200",
    "beat_gap": 13
   },
   {
    "gap": 90,
    "data": "c12da242d09919191983420933e84c61"
   },
   {
    "gap": 400,
    "data": "41678992e0800260879a98e9191a986026382370881a9aea195898811d0900",
    "beat_gap": 16
   },
   {
    "gap": 0,
    "data": "c12baaa63c57581899191a63cd1546b0"
   },
   {
    "gap": 400,
    "data": "5c6186e64860be00e50a60323337c6922b4c8c40b2a67a866610470200",
    "beat_gap": 14
   },
   {
    "gap": 2121,
    "data": "c12aa242b45b1a989a5818618b762358"
   },
   {
    "gap": 400,
    "data": "b49ba2655d33133348489a1b9b61cbbae6a09034d733b134013b1200",
    "beat_gap": 15
   },
   {
    "gap": 2572,
    "data": "c136a242489a98585a18600d49735848"
   },
   {
    "gap": 400,
    "data": "c2d32630619a1802f385a93128c71a19ea995a20c73748dac8c2c8dc121c9686967a2666902c0400",
    "beat_gap": 14
   },
   {
    "gap": 691,
    "data": "c130a242aa34b4303335b6c4922a0d0d"
   },
   {
    "gap": 400,
    "data": "a0a912c440094b0b4b0350589aea5998601483c6969626e0cc65a0676e6904762400",
    "beat_gap": 14
   },
   {
    "gap": 160,
    "data": "c13aa242841b9b581a9819608b700b68"
   },
   {
    "gap": 400,
    "data": "841b1ac11c092cff4cf40c4d81ea4dc1710e748989297268021518e819191a01cb56136839606c0a094f0000",
    "beat_gap": 12
   },
   {
    "gap": 3755,
    "data": "c13aa242b49b5b024b180b6cd16e018d"
   },
   {
    "gap": 400,
    "data": "7644789a01cb667333131343037350881a19038b1b0be4020958991819811292b92528e281c58029d89d0000",
    "beat_gap": 11
   },
   {
    "gap": 691,
    "data": "c133a242bc1b038b23336c05b921ac20"
   },
   {
    "gap": 400,
    "data": "3734414a9ec6a6e68666c00a13a8ca4ccfc0cc102d751a9b5a5a5a181b413c61022de00100",
    "beat_gap": 13
   },
   {
    "gap": 1364,
    "data": "c123a242c40323116831968837348645"
   },
   {
    "gap": 400,
    "data": "bc295a75030a540363434b500508c9d406d04c0d00",
    "beat_gap": 14
   }
  ]
 ],
 "host": [
  {
   "op": "ids"
  },
  {
   "op": "names",
   "books": {
    "0": [
     "cvbtry@depth@100ms",
     "evoutstry@depth"
    ],
    "1": [
     "qzeur@depth@100ms",
     "ukbtc@depth@100ms",
     "zdeth@depth@100ms"
    ]
   }
  },
  {
   "op": "arm",
   "book": 0,
   "name": "cvbtry@depth@100ms"
  },
  {
   "op": "snapshot",
   "book": 0,
   "name": "cvbtry@depth@100ms",
   "id": 1000
  },
  {
   "op": "arm",
   "book": 0,
   "name": "evoutstry@depth"
  },
  {
   "op": "snapshot",
   "book": 0,
   "name": "evoutstry@depth",
   "id": 2000
  },
  {
   "op": "arm",
   "book": 1,
   "name": "qzeur@depth@100ms"
  },
  {
   "op": "snapshot",
   "book": 1,
   "name": "qzeur@depth@100ms",
   "id": 2000
  },
  {
   "op": "arm",
   "book": 1,
   "name": "ukbtc@depth@100ms"
  },
  {
   "op": "snapshot",
   "book": 1,
   "name": "ukbtc@depth@100ms",
   "id": 3000
  },
  {
   "op": "arm",
   "book": 1,
   "name": "zdeth@depth@100ms"
  },
  {
   "op": "snapshot",
   "book": 1,
   "name": "zdeth@depth@100ms",
   "id": 4000
  },
  {
   "op": "start"
  },
  {
   "op": "at",
   "time": 26824
  },
  {
   "op": "counters"
  }
 ]
}
